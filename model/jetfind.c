/* Gambrel-JF jet finder */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "case_file.h"
#include "gambrel_model.h"

static const char *harmonic_name[GAMBREL_HARMONICS] = { "c2", "s2", "c3", "s3" };

static void usage(void)
{
    fprintf(stderr,
            "usage: jetfind [-x] [-s SETTINGS] [-d EVENT] CASE\n"
            "       jetfind -t\n"
            "CASE is a path without suffix, read as CASE.rows.hex and CASE.settings.hex.\n"
            "  -x          print the jet words as in CASE.jets.hex\n"
            "  -s SETTINGS read the settings from this file instead\n"
            "  -d EVENT    print the intermediate values of one event\n"
            "  -t          print the trigonometric table\n");
    exit(2);
}

static void print_trig_table(void)
{
    const int16_t (*table)[GAMBREL_BINS] = gambrel_trig_table();
    int p;

    printf("bin c2 s2 c3 s3\n");
    for (p = 0; p < GAMBREL_BINS; p++)
        printf("%d %d %d %d %d\n", p, table[GAMBREL_C2][p], table[GAMBREL_S2][p],
               table[GAMBREL_C3][p], table[GAMBREL_S3][p]);
}

static void print_background(const char *name, const struct gambrel_background *background)
{
    int k, p, j;

    for (p = 0; p < GAMBREL_BINS; p++)
        printf("%s.C[%d] %u\n", name, p, background->column_sum[p]);
    for (k = 0; k < GAMBREL_RINGS; k++)
        printf("%s.R[%d] %u\n", name, k, background->ring_total[k]);
    for (k = 0; k < GAMBREL_RINGS; k++)
        printf("%s.N[%d] %u\n", name, k, background->ring_count[k]);
    printf("%s.E %u\n", name, background->event_total);
    for (j = 0; j < GAMBREL_HARMONICS; j++)
        printf("%s.Q[%s] %lld\n", name, harmonic_name[j],
               (long long)background->fourier_sum[j]);
    for (j = 0; j < GAMBREL_HARMONICS; j++)
        printf("%s.a[%s] %d\n", name, harmonic_name[j], background->coefficient[j]);
    for (p = 0; p < GAMBREL_BINS; p++)
        printf("%s.m[%d] %u\n", name, p, background->modulation[p]);
    for (k = 0; k < GAMBREL_RINGS; k++)
        printf("%s.rho[%d] %u\n", name, k, background->density[k]);
}

static void print_map(const char *name, gambrel_map values)
{
    int k, p;

    for (k = 0; k < GAMBREL_RINGS; k++) {
        printf("%s[%d]", name, k);
        for (p = 0; p < GAMBREL_BINS; p++)
            printf(" %u", values[k][p]);
        printf("\n");
    }
}

static void print_flags(const char *name, gambrel_flags flags)
{
    int k, p;

    for (k = 0; k < GAMBREL_RINGS; k++) {
        printf("%s[%d] ", name, k);
        for (p = 0; p < GAMBREL_BINS; p++)
            putchar(flags[k][p] ? '1' : '0');
        printf("\n");
    }
}

static void print_jets(const uint32_t jets[GAMBREL_JETS])
{
    int i;

    for (i = 0; i < GAMBREL_JETS && jets[i] != 0; i++)
        printf("  jet %d et %u ring %u phi %u\n", i, jets[i] >> 12,
               jets[i] >> 7 & 0x1fu, jets[i] & 0x7fu);
}

static void print_debug(int event, gambrel_map tower,
                        const struct gambrel_settings *settings)
{
    static struct gambrel_debug debug;
    uint32_t jets[GAMBREL_JETS];
    int i;

    gambrel_event(tower, settings, jets, &debug);
    printf("event %d\n", event);
    printf("settings flow_enable %d mask_enable %d mask_threshold %u jet_threshold %u\n",
           settings->flow_enable, settings->mask_enable, settings->mask_threshold,
           settings->jet_threshold);
    print_map("t", tower);
    print_background("fit", &debug.fit);
    print_map("s2", debug.pass2);
    print_flags("seeds2", debug.seeds2);
    print_flags("mask", debug.mask);
    print_background("refit", &debug.refit);
    print_map("s3", debug.pass3);
    print_flags("seeds3", debug.seeds3);
    printf("seeds %d %d\n", debug.seed_count2, debug.seed_count3);
    for (i = 0; i < GAMBREL_JETS; i++)
        printf("jet[%d] %07x et %u ring %u phi %u\n", i, jets[i], jets[i] >> 12,
               jets[i] >> 7 & 0x1fu, jets[i] & 0x7fu);
}

int main(int argc, char **argv)
{
    const char *settings_path = NULL;
    char rows_path[1024], default_settings[1024];
    struct case_events events;
    int hex = 0, debug_event = -1;
    int i, e;

    /* Parse the options */
    for (i = 1; i < argc && argv[i][0] == '-'; i++) {
        if (strcmp(argv[i], "-t") == 0) {
            print_trig_table();
            return 0;
        } else if (strcmp(argv[i], "-x") == 0) {
            hex = 1;
        } else if (strcmp(argv[i], "-s") == 0 && i + 1 < argc) {
            settings_path = argv[++i];
        } else if (strcmp(argv[i], "-d") == 0 && i + 1 < argc) {
            char *end;

            debug_event = (int)strtol(argv[++i], &end, 10);
            if (*end != '\0' || debug_event < 0)
                usage();
        } else {
            usage();
        }
    }
    if (i != argc - 1)
        usage();

    /* Read the case */
    snprintf(rows_path, sizeof rows_path, "%s.rows.hex", argv[i]);
    snprintf(default_settings, sizeof default_settings, "%s.settings.hex", argv[i]);
    if (case_read(rows_path, settings_path ? settings_path : default_settings, &events) != 0)
        return 1;

    if (debug_event >= 0) {
        if (debug_event >= events.count) {
            fprintf(stderr, "error: the case holds %d events\n", events.count);
            return 1;
        }
        print_debug(debug_event, events.tower[debug_event], &events.settings[debug_event]);
        case_free(&events);
        return 0;
    }

    /* Find the jets of every event */
    for (e = 0; e < events.count; e++) {
        uint32_t jets[GAMBREL_JETS];
        int seeds = gambrel_event(events.tower[e], &events.settings[e], jets, NULL);

        if (hex) {
            case_write_jets(stdout, jets);
        } else {
            printf("event %d seeds %d\n", e, seeds);
            print_jets(jets);
        }
    }
    case_free(&events);
    return 0;
}
