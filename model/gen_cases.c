/* Gambrel-JF test case generator */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "case_file.h"
#include "gambrel_model.h"

#define MAX_EVENTS 64
#define TRIG_SQUARE (2047 * 2047)

struct generator {
    uint64_t state;
};

struct test_case {
    const char *name;
    int count;
    int has_alternative;
    gambrel_map tower[MAX_EVENTS];
    struct gambrel_settings settings[MAX_EVENTS];
    struct gambrel_settings alternative[MAX_EVENTS];
    uint32_t jets[MAX_EVENTS][GAMBREL_JETS];
    uint32_t alternative_jets[MAX_EVENTS][GAMBREL_JETS];
    struct gambrel_debug debug[MAX_EVENTS];
};

static const struct gambrel_settings default_settings = { 1, 1, 20, 20 };

static struct test_case current;
static const char *output_directory;
static int failures;

/* Totals over every case, to show that the rare paths are reached */
static struct {
    int zero_total;
    int empty_rings;
    int clamp_low;
    int clamp_high;
    int saturated;
    int crowded;
} reached;

static uint64_t next_random(struct generator *generator)
{
    uint64_t x = generator->state;

    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    generator->state = x;
    return x;
}

static int random_range(struct generator *generator, int low, int high)
{
    return low + (int)(next_random(generator) % (uint64_t)(high - low + 1));
}

static void require(int condition, const char *what)
{
    if (condition) {
        printf("gen_cases: %s: ok\n", what);
    } else {
        printf("gen_cases: %s: FAILED\n", what);
        failures++;
    }
}

static void begin_case(const char *name)
{
    memset(&current, 0, sizeof current);
    current.name = name;
}

static gambrel_map *new_event(const struct gambrel_settings *settings)
{
    int e = current.count++;

    if (e >= MAX_EVENTS) {
        fprintf(stderr, "gen_cases: case %s exceeds %d events\n", current.name, MAX_EVENTS);
        exit(1);
    }
    current.settings[e] = *settings;
    return &current.tower[e];
}

static void add_tower(gambrel_map tower, int ring, int bin, int value)
{
    int sum;

    if (ring < 0 || ring >= GAMBREL_RINGS)
        return;
    bin = (bin % GAMBREL_BINS + GAMBREL_BINS) % GAMBREL_BINS;
    sum = tower[ring][bin] + value;
    tower[ring][bin] = (uint16_t)(sum > 1023 ? 1023 : sum);
}

static void fill(gambrel_map tower, int value)
{
    int k, p;

    for (k = 0; k < GAMBREL_RINGS; k++)
        for (p = 0; p < GAMBREL_BINS; p++)
            tower[k][p] = (uint16_t)value;
}

/* Add a 5x5 deposit whose profile falls by 256:width_near:width_far per step */
static void add_jet(gambrel_map tower, int ring, int bin, int peak,
                    int width_near, int width_far)
{
    int profile[3] = { 256, width_near, width_far };
    int dk, dp;

    for (dk = -2; dk <= 2; dk++)
        for (dp = -2; dp <= 2; dp++)
            add_tower(tower, ring + dk, bin + dp,
                      peak * profile[abs(dk)] * profile[abs(dp)] / 65536);
}

static void add_plain_jet(gambrel_map tower, int ring, int bin, int peak)
{
    add_jet(tower, ring, bin, peak, 96, 24);
}

/* Add an underlying event of about level counts at mid eta, falling to a
   third at the eta edges, with second and third harmonic flow (v2 and v3 in
   units of 1/1024) and random fluctuations. Every step is integer arithmetic
   on the model's own table, so the files do not depend on the host's libm. */
static void add_background(struct generator *generator, gambrel_map tower, int level,
                           int v2, int v3, int plane2, int plane3)
{
    const int16_t (*table)[GAMBREL_BINS] = gambrel_trig_table();
    int k, p, n;

    for (k = 0; k < GAMBREL_RINGS; k++) {
        int distance = abs(2 * k - 31);
        int64_t ring_mean = (int64_t)level * (256 - distance * distance * 176 / 961);

        for (p = 0; p < GAMBREL_BINS; p++) {
            int64_t second = (int64_t)table[GAMBREL_C2][p] * table[GAMBREL_C2][plane2]
                           + (int64_t)table[GAMBREL_S2][p] * table[GAMBREL_S2][plane2];
            int64_t third = (int64_t)table[GAMBREL_C3][p] * table[GAMBREL_C3][plane3]
                          + (int64_t)table[GAMBREL_S3][p] * table[GAMBREL_S3][plane3];
            int64_t flow = (int64_t)1024 * TRIG_SQUARE + 2 * v2 * second + 2 * v3 * third;
            int64_t mean;
            int trials, count = 0;

            if (flow < 0)
                flow = 0;
            mean = ring_mean * flow / ((int64_t)1024 * TRIG_SQUARE);
            mean = mean * random_range(generator, 70, 130) / 100;

            /* Draw a binomial count of four times the mean trials at 1/4 */
            trials = (int)((4 * mean + 128) / 256);
            for (n = 0; n < trials; n++)
                count += (next_random(generator) >> 62) == 0;
            add_tower(tower, k, p, count);
        }
    }
}

static void add_random_background(struct generator *generator, gambrel_map tower)
{
    add_background(generator, tower, random_range(generator, 6, 30),
                   random_range(generator, 0, 205), random_range(generator, 0, 102),
                   random_range(generator, 0, 71), random_range(generator, 0, 71));
}

static void add_random_jets(struct generator *generator, gambrel_map tower, int count)
{
    int i;

    for (i = 0; i < count; i++)
        add_jet(tower, random_range(generator, 0, 31), random_range(generator, 0, 71),
                random_range(generator, 50, 600), random_range(generator, 70, 130),
                random_range(generator, 15, 45));
}

static void count_reached(const struct gambrel_debug *debug, const uint32_t jets[GAMBREL_JETS],
                          const struct gambrel_settings *settings)
{
    const struct gambrel_background *sets[2] = { &debug->fit, &debug->refit };
    int s, k, p, i;

    for (s = 0; s < 2; s++) {
        reached.zero_total += sets[s]->event_total == 0;
        for (k = 0; k < GAMBREL_RINGS; k++)
            reached.empty_rings += sets[s]->ring_count[k] == 0;
        for (p = 0; settings->flow_enable && p < GAMBREL_BINS; p++) {
            reached.clamp_low += sets[s]->modulation[p] == 0;
            reached.clamp_high += sets[s]->modulation[p] == 1023;
        }
    }
    for (i = 0; i < GAMBREL_JETS; i++)
        reached.saturated += jets[i] >> 12 == GAMBREL_MAX_ET;
    reached.crowded += debug->seed_count3 > GAMBREL_JETS;
}

static FILE *open_output(const char *suffix)
{
    char path[1024];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s.%s", output_directory, current.name, suffix);
    file = fopen(path, "w");
    if (file == NULL) {
        fprintf(stderr, "gen_cases: cannot write %s\n", path);
        exit(1);
    }
    fprintf(file, "%s\n", CASE_HEADER);
    return file;
}

static void close_output(FILE *file)
{
    if (ferror(file) || fclose(file) != 0) {
        fprintf(stderr, "gen_cases: write error in case %s\n", current.name);
        exit(1);
    }
}

/* Run the model on every event, write the files and print a summary */
static void finish_case(void)
{
    FILE *rows, *settings, *jets, *count;
    int seeds2 = 0, seeds3 = 0, reported = 0, most = 0;
    int e, i;

    rows = open_output("rows.hex");
    settings = open_output("settings.hex");
    jets = open_output("jets.hex");
    for (e = 0; e < current.count; e++) {
        struct gambrel_debug *debug = &current.debug[e];

        gambrel_event(current.tower[e], &current.settings[e], current.jets[e], debug);
        case_write_rows(rows, current.tower[e]);
        case_write_settings(settings, &current.settings[e]);
        case_write_jets(jets, current.jets[e]);
        count_reached(debug, current.jets[e], &current.settings[e]);
        seeds2 += debug->seed_count2;
        seeds3 += debug->seed_count3;
        most = debug->seed_count3 > most ? debug->seed_count3 : most;
        for (i = 0; i < GAMBREL_JETS; i++)
            reported += current.jets[e][i] != 0;
    }
    close_output(rows);
    close_output(settings);
    close_output(jets);

    /* Write the alternative settings and their jets */
    if (current.has_alternative) {
        settings = open_output("settings_alt.hex");
        jets = open_output("jets_alt.hex");
        for (e = 0; e < current.count; e++) {
            gambrel_event(current.tower[e], &current.alternative[e],
                          current.alternative_jets[e], NULL);
            case_write_settings(settings, &current.alternative[e]);
            case_write_jets(jets, current.alternative_jets[e]);
        }
        close_output(settings);
        close_output(jets);
    }

    count = open_output("count");
    fprintf(count, "%d\n", current.count);
    close_output(count);

    printf("gen_cases: %s: %d events, pass-2 seeds %.1f, final seeds %.1f (at most %d), "
           "jets reported %.1f per event\n",
           current.name, current.count, (double)seeds2 / current.count,
           (double)seeds3 / current.count, most, (double)reported / current.count);
}

static int same_jets(const uint32_t *left, const uint32_t *right)
{
    return memcmp(left, right, sizeof(uint32_t) * GAMBREL_JETS) == 0;
}

static int is_final_seed(int e, int ring, int bin)
{
    return current.debug[e].seeds3[ring][bin];
}

/* Report whether event e sends the jet of the seed at ring and bin */
static int is_reported(int e, int ring, int bin)
{
    uint32_t word = gambrel_jet_word(gambrel_jet_et(current.debug[e].pass3, ring, bin), ring, bin);
    int i;

    for (i = 0; i < GAMBREL_JETS; i++)
        if (current.jets[e][i] == word)
            return 1;
    return 0;
}

/* Sum the pass-3 column of bin over the five rings around ring */
static unsigned column_window(int e, int ring, int bin)
{
    unsigned sum = 0;
    int dk;

    for (dk = -2; dk <= 2; dk++)
        if (ring + dk >= 0 && ring + dk < GAMBREL_RINGS)
            sum += current.debug[e].pass3[ring + dk][bin];
    return sum;
}

/* Sustained traffic */
static void make_workload(void)
{
    struct generator generator = { 0x9e3779b97f4a7c15ull };
    int e;

    begin_case("workload");
    for (e = 0; e < 40; e++) {
        gambrel_map *tower = new_event(&default_settings);

        add_random_background(&generator, *tower);
        add_random_jets(&generator, *tower, random_range(&generator, 0, 8));
    }
    finish_case();
}

/* Add five towers to one bin around ring, rising by 10 a ring to value at the centre */
static void add_stack(gambrel_map tower, int ring, int bin, int value)
{
    int dk;

    for (dk = -2; dk <= 2; dk++)
        add_tower(tower, ring + dk, bin, value + 10 * dk);
}

/* Phi seam of the lane ring and phi wrap */
static void make_seam(void)
{
    static const int bins[8] = { 0, 1, 34, 35, 36, 37, 70, 71 };

    /* Event, seed ring and bin, and a stacked column inside the seed's jet */
    static const int seam_stacks[6][4] = {
        { 8, 10, 36, 34 }, { 8, 10, 36, 35 }, { 8, 22, 71, 0 }, { 8, 22, 71, 1 },
        { 9, 10, 37, 35 }, { 9, 22, 70, 0 },
    };
    struct generator generator = { 0x2545f4914f6cdd1dull };
    gambrel_map *tower;
    int e, i, p, large = 0;

    begin_case("seam");

    /* Place one jet on each seam bin, at two sets of rings */
    for (e = 0; e < 2; e++) {
        tower = new_event(&default_settings);
        if (e == 0)
            add_background(&generator, *tower, 4, 0, 0, 0, 0);
        else
            add_random_background(&generator, *tower);
        for (i = 0; i < 8; i++)
            add_plain_jet(*tower, (4 * i + 2 + 13 * e) % 32, bins[i], 150 + 40 * i);
    }

    /* Place seam jets on the eta edges */
    tower = new_event(&default_settings);
    add_background(&generator, *tower, 8, 100, 40, 10, 50);
    add_plain_jet(*tower, 0, 0, 320);
    add_plain_jet(*tower, 31, 71, 300);
    add_plain_jet(*tower, 1, 36, 280);
    add_plain_jet(*tower, 30, 35, 260);
    add_plain_jet(*tower, 16, 1, 240);
    add_plain_jet(*tower, 16, 70, 220);

    /* Alternate 100 and 50 around ring 10 so that every even bin seeds */
    tower = new_event(&default_settings);
    for (p = 0; p < GAMBREL_BINS; p++)
        (*tower)[10][p] = p % 2 ? 50 : 100;

    /* Straddle the seams with equal towers */
    tower = new_event(&default_settings);
    add_tower(*tower, 6, 71, 300);
    add_tower(*tower, 6, 0, 300);
    add_tower(*tower, 16, 35, 300);
    add_tower(*tower, 16, 36, 300);
    add_tower(*tower, 11, 0, 250);
    add_tower(*tower, 12, 0, 250);
    add_plain_jet(*tower, 21, 35, 200);
    add_plain_jet(*tower, 21, 36, 200);
    add_plain_jet(*tower, 26, 71, 200);
    add_plain_jet(*tower, 26, 0, 200);

    /* Scatter seam jets over random backgrounds */
    for (e = 0; e < 3; e++) {
        tower = new_event(&default_settings);
        add_random_background(&generator, *tower);
        for (i = 0; i < 6; i++)
            add_jet(*tower, random_range(&generator, 0, 31), bins[random_range(&generator, 0, 7)],
                    random_range(&generator, 80, 500), 96, 24);
    }

    /* Stack five rings of large towers on the even bins beside the odd half's seam seeds */
    tower = new_event(&default_settings);
    add_stack(*tower, 10, 34, 880);
    add_stack(*tower, 10, 35, 900);
    add_tower(*tower, 10, 36, 1000);
    add_stack(*tower, 22, 0, 885);
    add_stack(*tower, 22, 1, 905);
    add_tower(*tower, 22, 71, 990);

    tower = new_event(&default_settings);
    add_stack(*tower, 10, 35, 880);
    add_tower(*tower, 10, 37, 1000);
    add_stack(*tower, 22, 0, 885);
    add_tower(*tower, 22, 70, 990);
    finish_case();

    for (e = 0; e < 2; e++) {
        int found = 0;

        for (i = 0; i < 8; i++)
            found += is_final_seed(e, (4 * i + 2 + 13 * e) % 32, bins[i]);
        printf("gen_cases: seam: event %d seeds %d of the 8 seam jets\n", e, found);
        require(found == 8, "seam: every seam jet seeds");
    }

    /* Check the tie rule where the seams split a plateau */
    require(current.debug[3].seed_count3 == 36 && current.debug[3].seeds3[10][0]
            && current.debug[3].refit.ring_count[10] == 0,
            "seam: alternating ring seeds every even bin and empties ring 10");
    require(is_final_seed(4, 6, 71) && !is_final_seed(4, 6, 0),
            "seam: tie across bins 71 and 0 seeds bin 71");
    require(is_final_seed(4, 16, 35) && !is_final_seed(4, 16, 36),
            "seam: tie across bins 35 and 36 seeds bin 35");
    require(is_final_seed(4, 11, 0) && !is_final_seed(4, 12, 0),
            "seam: tie across rings 11 and 12 seeds ring 11");
    require(is_final_seed(4, 21, 35) && is_final_seed(4, 26, 71),
            "seam: double-column jets seed at bins 35 and 71");

    /* Check that each seam column reaches 4096 inside a reported, unsaturated jet */
    for (i = 0; i < 6; i++) {
        int event = seam_stacks[i][0];
        int ring = seam_stacks[i][1];
        int bin = seam_stacks[i][2];
        int column = seam_stacks[i][3];
        unsigned sum = column_window(event, ring, column);
        unsigned et = gambrel_jet_et(current.debug[event].pass3, ring, bin);

        printf("gen_cases: seam: event %d, seed at ring %d bin %d, column %d sums to %u, "
               "jet ET %u\n", event, ring, bin, column, sum, et);
        large += is_final_seed(event, ring, bin) && is_reported(event, ring, bin)
                 && sum >= 4096 && et < GAMBREL_MAX_ET;
    }
    require(large == 6, "seam: seam columns of 4096 or more in unsaturated jets");
}

/* Build an eta-elongated 5x5 shower whose rings beside the peak never seed */
static void add_shower(gambrel_map tower, int ring, int bin)
{
    static const int shape[5][5] = {
        { 100, 120, 140, 120, 100 },
        { 150, 180, 200, 180, 150 },
        { 260, 320, 400, 320, 260 },
        { 150, 180, 200, 180, 150 },
        { 100, 120, 140, 120, 100 },
    };
    int dk, dp;

    for (dk = -2; dk <= 2; dk++)
        for (dp = -2; dp <= 2; dp++)
            add_tower(tower, ring + dk, bin + dp, shape[dk + 2][dp + 2]);
}

/* Rerun the refit and pass 3 with a mask that misses the rings reach rings
   before each pass-2 seed, as a refit that reads rows too early would */
static int late_mask_changes_jets(int e, int reach)
{
    static struct gambrel_background refit;
    static gambrel_map pass3;
    static gambrel_flags mask, seeds;
    const struct gambrel_debug *debug = &current.debug[e];
    uint32_t jets[GAMBREL_JETS];
    int k, p, dp;

    memcpy(mask, debug->mask, sizeof mask);
    for (k = 0; k < GAMBREL_RINGS; k++)
        for (p = 0; p < GAMBREL_BINS; p++)
            for (dp = -2; debug->seeds2[k][p] && k - reach >= 0 && dp <= 2; dp++)
                mask[k - reach][(p + dp + GAMBREL_BINS) % GAMBREL_BINS] = 0;
    gambrel_fit(current.tower[e], mask, current.settings[e].flow_enable, &refit);
    gambrel_subtract(current.tower[e], &refit, pass3);
    gambrel_find_seeds(pass3, current.settings[e].jet_threshold, seeds);
    gambrel_sort_jets(pass3, seeds, jets);
    return !same_jets(jets, current.jets[e]);
}

/* Eta edges and masks that reach back two rings */
static void make_edges(void)
{
    static const int rings[4] = { 0, 1, 30, 31 };
    struct generator generator = { 0xd1b54a32d192ed03ull };
    gambrel_map *tower;
    int e, i;

    begin_case("edges");

    /* Place jets on the edge rings away from the seam, then on it */
    tower = new_event(&default_settings);
    add_background(&generator, *tower, 5, 60, 20, 30, 5);
    add_plain_jet(*tower, 0, 10, 250);
    add_plain_jet(*tower, 1, 30, 300);
    add_plain_jet(*tower, 30, 50, 350);
    add_plain_jet(*tower, 31, 65, 400);

    tower = new_event(&default_settings);
    add_random_background(&generator, *tower);
    add_plain_jet(*tower, 0, 0, 420);
    add_plain_jet(*tower, 1, 36, 380);
    add_plain_jet(*tower, 30, 35, 340);
    add_plain_jet(*tower, 31, 71, 300);

    /* Place showers whose pass-2 masks reach back two rings */
    tower = new_event(&default_settings);
    add_background(&generator, *tower, 18, 120, 50, 40, 20);
    add_shower(*tower, 10, 20);
    add_shower(*tower, 20, 0);
    add_shower(*tower, 26, 36);

    tower = new_event(&default_settings);
    add_background(&generator, *tower, 24, 60, 80, 12, 66);
    add_shower(*tower, 2, 71);
    add_shower(*tower, 15, 35);
    add_shower(*tower, 29, 1);
    add_shower(*tower, 1, 40);

    /* Scatter edge jets over random backgrounds */
    for (e = 0; e < 2; e++) {
        tower = new_event(&default_settings);
        add_random_background(&generator, *tower);
        for (i = 0; i < 5; i++)
            add_jet(*tower, rings[random_range(&generator, 0, 3)],
                    random_range(&generator, 0, 71), random_range(&generator, 80, 500),
                    96, 24);
    }
    finish_case();

    require(is_final_seed(0, 0, 10) && is_final_seed(0, 1, 30) && is_final_seed(0, 30, 50)
            && is_final_seed(0, 31, 65), "edges: jets seed on rings 0, 1, 30 and 31");
    require(current.debug[2].seeds2[10][20] && !current.debug[2].seeds2[8][20]
            && current.debug[2].mask[8][18] && current.debug[2].mask[8][22],
            "edges: seed at ring 10 bin 20 alone masks ring 8 bins 18 to 22");
    for (e = 2; e <= 3; e++) {
        char what[128];

        snprintf(what, sizeof what, "edges: event %d jets change when the mask misses "
                 "the rings two and one before each seed", e);
        require(late_mask_changes_jets(e, 2) && late_mask_changes_jets(e, 1), what);
    }
}

/* Lower ET of each sorter pair, with complementary bits in the two events */
static const unsigned pair_low_et[2] = { 682, 341 };

/* ET of the jets on bins 32 and 35 of a half ring and of the lower jet, if
   any, on another bin of the same half ring */
static const unsigned top_pair_et[4][3] = {
    { 900, 700, 300 }, { 600, 800, 250 }, { 500, 450, 0 }, { 400, 650, 0 }
};
static const int top_pair_other_bin[4] = { 12, 20, 0, 0 };

static int top_pair_ring(int i)
{
    return 3 + 7 * i;
}

/* Place isolated single towers, each 6 bins apart in its ring */
static void add_towers(gambrel_map tower, int count, int first_value, int step)
{
    int i;

    for (i = 0; i < count; i++)
        add_tower(tower, 2 + 7 * (i % 4), 3 + 6 * (i * 5 % 11), first_value + step * i);
}

/* Limits of every sum and count */
static void make_extremes(void)
{
    struct generator generator = { 0xbf58476d1ce4e5b9ull };
    struct gambrel_settings settings;
    gambrel_map *tower;
    int p, dk, dp, e, i, met = 0;

    begin_case("extremes");

    /* Leave one event empty and fill one */
    new_event(&default_settings);
    tower = new_event(&default_settings);
    fill(*tower, 1023);

    /* Saturate one jet */
    tower = new_event(&default_settings);
    for (dk = -2; dk <= 2; dk++)
        for (dp = -2; dp <= 2; dp++)
            add_tower(*tower, 14 + dk, 40 + dp,
                      dk == 0 && dp == 0 ? 1023 : abs(dk) <= 1 && abs(dp) <= 1 ? 1010 : 1000);

    /* Mask whole rings with seeds 5 bins apart */
    tower = new_event(&default_settings);
    add_background(&generator, *tower, 10, 80, 30, 20, 60);
    for (p = 0; p < GAMBREL_BINS; p += 5)
        add_tower(*tower, 12, p, 150);

    tower = new_event(&default_settings);
    for (p = 0; p < GAMBREL_BINS; p += 5) {
        add_tower(*tower, 0, p, 200);
        add_tower(*tower, 31, p + 2, 200);
    }

    /* Vary the number of seeds around twelve */
    tower = new_event(&default_settings);
    add_towers(*tower, 16, 100, 0);
    tower = new_event(&default_settings);
    add_towers(*tower, 12, 60, 15);
    tower = new_event(&default_settings);
    add_towers(*tower, 13, 60, 15);
    tower = new_event(&default_settings);
    add_towers(*tower, 5, 60, 40);

    /* Push the modulation into both clamps */
    tower = new_event(&default_settings);
    add_background(&generator, *tower, 20, 720, 300, 9, 33);
    add_plain_jet(*tower, 8, 9, 300);
    add_plain_jet(*tower, 24, 45, 300);

    tower = new_event(&default_settings);
    add_tower(*tower, 10, 20, 100);

    /* Turn off the flow, the mask or both */
    settings = default_settings;
    settings.flow_enable = 0;
    tower = new_event(&settings);
    add_background(&generator, *tower, 20, 200, 100, 50, 3);
    add_random_jets(&generator, *tower, 6);

    settings = default_settings;
    settings.mask_enable = 0;
    tower = new_event(&settings);
    add_background(&generator, *tower, 20, 200, 100, 50, 3);
    add_random_jets(&generator, *tower, 6);

    settings.flow_enable = 0;
    tower = new_event(&settings);
    add_background(&generator, *tower, 20, 200, 100, 50, 3);
    add_random_jets(&generator, *tower, 6);

    /* Set the thresholds to their ends */
    settings = default_settings;
    settings.mask_threshold = 0;
    settings.jet_threshold = 1023;
    tower = new_event(&settings);
    add_random_background(&generator, *tower);
    add_random_jets(&generator, *tower, 6);

    settings.mask_threshold = 1023;
    settings.jet_threshold = 0;
    tower = new_event(&settings);
    add_random_background(&generator, *tower);
    add_random_jets(&generator, *tower, 6);

    /* Fill the bins of positive T_c2 for the largest Fourier sum */
    tower = new_event(&default_settings);
    for (p = 0; p < GAMBREL_BINS; p++)
        if (gambrel_trig_table()[GAMBREL_C2][p] > 0)
            for (dk = 0; dk < GAMBREL_RINGS; dk++)
                add_tower(*tower, dk, p, 1023);

    /* Meet two jets of one half ring in the first compares of the sorter.
       Bins 4j and 4j + 3 of a half ring fall in candidate lanes 2j and 2j + 1,
       which the sorter compares first. Odd pairs put the lower jet on bin 4j + 3. */
    for (e = 0; e < 2; e++) {
        tower = new_event(&default_settings);
        for (i = 0; i < 6; i++) {
            int pair = i + 2 * e;
            int first = 36 * e + 4 * pair;

            add_tower(*tower, 2 + 5 * i, first + 3 * (pair % 2), pair_low_et[e]);
            add_tower(*tower, 2 + 5 * i, first + 3 * (1 - pair % 2), 1000 - 20 * i);
        }
    }

    /* Let the two jets of the last two candidate lanes beat every other jet
       of their half ring, so that the sorter inserts both above the best of
       lanes 0 to 15. Bins 32 and 35 of a half ring fall in lanes 16 and 17.
       Two half rings also hold a lower jet in lanes 0 to 15, which then takes
       the third place of the batch; the other two hold none. Event 19 uses
       the even half and event 20 the odd half. */
    for (e = 0; e < 2; e++) {
        tower = new_event(&default_settings);
        for (i = 0; i < 4; i++) {
            int ring = top_pair_ring(i);
            int base = 36 * e;

            add_tower(*tower, ring, base + 32, top_pair_et[i][0]);
            add_tower(*tower, ring, base + 35, top_pair_et[i][1]);
            if (top_pair_et[i][2] != 0)
                add_tower(*tower, ring, base + top_pair_other_bin[i], top_pair_et[i][2]);
        }
    }
    finish_case();

    require(current.debug[0].fit.event_total == 0 && current.jets[0][0] == 0,
            "extremes: empty event has E = 0 and no jets");
    require(current.debug[1].fit.event_total == 2356992,
            "extremes: full event has E = 72 x 32 x 1023");
    require(current.jets[2][0] >> 12 == GAMBREL_MAX_ET, "extremes: jet ET saturates");
    require(current.debug[3].refit.ring_count[12] == 0
            && current.debug[4].refit.ring_count[0] == 0
            && current.debug[4].refit.ring_count[31] == 0,
            "extremes: rings of seeds 5 bins apart leave N = 0");
    require(current.debug[5].seed_count3 == 16 && current.jets[5][11] >> 12 == 100,
            "extremes: 16 equal jets fill all 12 entries");
    require(current.debug[6].seed_count3 == 12 && current.jets[6][11] != 0,
            "extremes: exactly 12 seeds");
    require(current.debug[7].seed_count3 == 13, "extremes: 13 seeds");
    require(current.debug[8].seed_count3 == 5 && current.jets[8][5] == 0,
            "extremes: 5 seeds leave 7 entries empty");
    printf("gen_cases: extremes: largest Fourier sum Q_c2 = %lld\n",
           (long long)current.debug[16].fit.fourier_sum[GAMBREL_C2]);
    require(current.debug[16].fit.fourier_sum[GAMBREL_C2] > ((int64_t)1 << 30),
            "extremes: Fourier sum above 2^30");
    require(current.jets[14][0] == 0 && current.debug[14].seed_count2 > 0,
            "extremes: jet threshold 1023 gives no jets");
    require(current.debug[15].seed_count2 == 0 && current.debug[15].seed_count3 > GAMBREL_JETS,
            "extremes: mask threshold 1023 masks nothing and jet threshold 0 seeds widely");

    /* Check that both jets of every pair are sent with the towers' ET */
    for (e = 0; e < 2; e++) {
        for (i = 0; i < 6; i++) {
            int pair = i + 2 * e;
            int first = 36 * e + 4 * pair;
            int ring = 2 + 5 * i;
            int low = first + 3 * (pair % 2);
            int high = first + 3 * (1 - pair % 2);

            met += is_reported(17 + e, ring, low) && is_reported(17 + e, ring, high)
                   && gambrel_jet_et(current.debug[17 + e].pass3, ring, low) == pair_low_et[e]
                   && gambrel_jet_et(current.debug[17 + e].pass3, ring, high)
                      == (unsigned)(1000 - 20 * i);
        }
    }
    require(met == 12 && (pair_low_et[0] ^ pair_low_et[1]) == 1023,
            "extremes: both jets of every sorter pair are sent, the lower ones with complementary ET bits");

    /* Check that every jet of events 19 and 20 is sent with its tower's ET and
       that both jets of lanes 16 and 17 beat every other seed of their half ring */
    met = 0;
    for (e = 0; e < 2; e++) {
        const struct gambrel_debug *debug = &current.debug[19 + e];
        int base = 36 * e;
        int jets = 0;

        for (i = 0; i < 4; i++) {
            int ring = top_pair_ring(i);
            int bins[3] = { base + 32, base + 35, base + top_pair_other_bin[i] };
            unsigned lower = top_pair_et[i][0] < top_pair_et[i][1] ? top_pair_et[i][0] : top_pair_et[i][1];
            int count = top_pair_et[i][2] != 0 ? 3 : 2;
            int ok = 1;

            for (p = 0; p < count; p++)
                ok = ok && is_reported(19 + e, ring, bins[p])
                     && gambrel_jet_et(debug->pass3, ring, bins[p]) == top_pair_et[i][p];
            for (p = base; p < base + 32; p++)
                if (debug->seeds3[ring][p])
                    ok = ok && gambrel_jet_et(debug->pass3, ring, p) < lower;
            met += ok;
            jets += count;
        }
        met += debug->seed_count3 == jets && jets <= GAMBREL_JETS;
    }
    require(met == 10,
            "extremes: both jets of lanes 16 and 17 beat the rest of their half ring, and every jet is sent");
}

/* Settings that change from event to event */
static void make_settings(void)
{
    static const int control[12] = { 2, 3, 0, 1, 3, 2, 1, 2, 0, 1, 3, 2 };
    static const int mask_threshold[12] = { 35, 12, 60, 25, 90, 8, 45, 15, 120, 30, 5, 70 };
    static const int jet_threshold[12] = { 50, 25, 100, 15, 35, 150, 10, 60, 30, 80, 20, 45 };
    static const int peaks[8] = { 25, 35, 50, 70, 95, 130, 180, 260 };
    struct generator generator = { 0x94d049bb133111ebull };
    struct gambrel_settings previous = default_settings;
    int e, i, differ = 0;

    begin_case("settings");
    current.has_alternative = 1;
    for (e = 0; e < 12; e++) {
        struct gambrel_settings settings;
        struct gambrel_settings *alternative = &current.alternative[e];
        gambrel_map *tower;

        settings.flow_enable = control[e] & 1;
        settings.mask_enable = control[e] >> 1 & 1;
        settings.mask_threshold = (unsigned)mask_threshold[e];
        settings.jet_threshold = (unsigned)jet_threshold[e];
        tower = new_event(&settings);
        add_background(&generator, *tower, random_range(&generator, 6, 24),
                       random_range(&generator, 60, 205), random_range(&generator, 0, 102),
                       random_range(&generator, 0, 71), random_range(&generator, 0, 71));
        for (i = 0; i < 8; i++)
            add_plain_jet(*tower, random_range(&generator, 0, 31),
                          random_range(&generator, 0, 71), peaks[i]);

        /* Keep the previous event's value in one register, in turn */
        *alternative = settings;
        if (e % 3 == 0) {
            alternative->flow_enable = previous.flow_enable;
            alternative->mask_enable = previous.mask_enable;
        } else if (e % 3 == 1) {
            alternative->mask_threshold = previous.mask_threshold;
        } else {
            alternative->jet_threshold = previous.jet_threshold;
        }
        previous = settings;
    }
    finish_case();

    for (e = 0; e < current.count; e++)
        differ += !same_jets(current.jets[e], current.alternative_jets[e]);
    printf("gen_cases: settings: %d of %d events change their jets under the "
           "alternative settings\n", differ, current.count);
    require(differ == current.count, "settings: every alternative changes the jets");
}

/* Jets of event e with the fit or the refit background of another event */
static int borrowed_background_changes_jets(int e, int other, int use_fit)
{
    static struct gambrel_debug borrowed;
    uint32_t jets[GAMBREL_JETS];
    gambrel_map *tower = &current.tower[e];
    const struct gambrel_settings *settings = &current.settings[e];

    if (use_fit) {
        gambrel_subtract(*tower, &current.debug[other].fit, borrowed.pass2);
        gambrel_find_seeds(borrowed.pass2, settings->mask_threshold, borrowed.seeds2);
        gambrel_dilate(borrowed.seeds2, settings->mask_enable, borrowed.mask);
        gambrel_fit(*tower, borrowed.mask, settings->flow_enable, &borrowed.refit);
        gambrel_subtract(*tower, &borrowed.refit, borrowed.pass3);
    } else {
        gambrel_subtract(*tower, &current.debug[other].refit, borrowed.pass3);
    }
    gambrel_find_seeds(borrowed.pass3, settings->jet_threshold, borrowed.seeds3);
    gambrel_sort_jets(borrowed.pass3, borrowed.seeds3, jets);
    return !same_jets(jets, current.jets[e]);
}

/* Set towers whose pass-2 values sit at the mask threshold and one above
   it, so that a fit background of any other level moves the pass-2 seeds.
   The towers themselves shift the fit, so the levels are recomputed until
   they settle. */
static void add_marginal_towers(gambrel_map tower, const int (*places)[2], int count)
{
    static struct gambrel_background fit;
    static gambrel_flags clear;
    int round, i, changed = 1;

    for (round = 0; changed && round < 20; round++) {
        changed = 0;
        gambrel_fit(tower, clear, default_settings.flow_enable, &fit);
        for (i = 0; i < count; i++) {
            int ring = places[i][0];
            int bin = places[i][1];
            uint32_t level = (fit.density[ring] * fit.modulation[bin] + 1024) >> 11;
            uint16_t value = (uint16_t)(level + default_settings.mask_threshold + i % 2);

            changed |= tower[ring][bin] != value;
            tower[ring][bin] = value;
        }
    }
}

/* Distinct backgrounds for spacing tests */
static void make_spacing(void)
{
    static const int level[8] = { 4, 28, 10, 40, 1, 20, 32, 7 };
    static const int v2[8] = { 0, 200, 60, 150, 0, 100, 30, 180 };
    static const int v3[8] = { 0, 40, 100, 0, 0, 80, 20, 60 };
    static const int marginal_places[8][2] = {
        { 12, 50 }, { 12, 56 }, { 12, 62 }, { 12, 68 },
        { 20, 8 }, { 20, 14 }, { 20, 20 }, { 20, 26 },
    };
    struct generator generator = { 0xda942042e4dd58b5ull };
    int e, i, changed_fit = 0, changed_refit = 0, pairs = 0, marginal = 0;

    begin_case("spacing");
    for (e = 0; e < 8; e++) {
        gambrel_map *tower = new_event(&default_settings);

        add_background(&generator, *tower, level[e], v2[e], v3[e], 9 * e, 70 - 8 * e);
        add_plain_jet(*tower, 5, 10, 150);
        add_plain_jet(*tower, 12, 40, 200);
        add_plain_jet(*tower, 20, 64, 250);
        add_plain_jet(*tower, 27, 25, 300);
        add_random_jets(&generator, *tower, 2);
        add_marginal_towers(*tower, marginal_places, 8);
    }
    finish_case();

    for (e = 0; e < current.count; e++)
        for (i = 0; i < 8; i++)
            marginal += current.debug[e].pass2[marginal_places[i][0]][marginal_places[i][1]]
                        == default_settings.mask_threshold + (unsigned)(i % 2);
    require(marginal == 8 * current.count, "spacing: marginal towers sit at the mask threshold");

    for (e = 0; e < current.count; e++) {
        int other;

        for (other = 0; other < current.count; other++) {
            if (other == e)
                continue;
            changed_fit += borrowed_background_changes_jets(e, other, 1);
            changed_refit += borrowed_background_changes_jets(e, other, 0);
            pairs++;
        }
    }
    printf("gen_cases: spacing: of %d pairs of events, a borrowed fit changes the jets "
           "in %d and a borrowed refit in %d\n", pairs, changed_fit, changed_refit);
    require(changed_fit == pairs && changed_refit == pairs,
            "spacing: every borrowed background changes the jets");
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: gen_cases DIRECTORY\n");
        return 2;
    }
    output_directory = argv[1];

    make_workload();
    make_seam();
    make_edges();
    make_extremes();
    make_settings();
    make_spacing();

    /* Check that the rare paths are reached somewhere */
    printf("gen_cases: reached E = 0 %d times, N = 0 %d times, m = 0 %d times, "
           "m = 1023 %d times, saturated jets %d, events with over 12 seeds %d\n",
           reached.zero_total, reached.empty_rings, reached.clamp_low,
           reached.clamp_high, reached.saturated, reached.crowded);
    require(reached.zero_total > 0 && reached.empty_rings > 0 && reached.clamp_low > 0
            && reached.clamp_high > 0 && reached.saturated > 0 && reached.crowded > 0,
            "all rare paths reached");

    if (failures != 0) {
        printf("gen_cases: %d checks FAILED\n", failures);
        return 1;
    }
    printf("gen_cases: all cases written to %s\n", output_directory);
    return 0;
}
