/* Gambrel-JF reference model */

#include "gambrel_model.h"

#include <math.h>
#include <stdlib.h>
#include <string.h>

#define TRIG_SCALE 2047

static const double pi = 3.14159265358979323846;

static int16_t trig[GAMBREL_HARMONICS][GAMBREL_BINS];
static int trig_ready;

const int16_t (*gambrel_trig_table(void))[GAMBREL_BINS]
{
    int p;

    if (trig_ready)
        return (const int16_t (*)[GAMBREL_BINS])trig;

    /* Round each entry of the bin centres, halves away from zero */
    for (p = 0; p < GAMBREL_BINS; p++) {
        double theta = 2.0 * pi * (p + 0.5) / 72.0;

        trig[GAMBREL_C2][p] = (int16_t)round(TRIG_SCALE * cos(2.0 * theta));
        trig[GAMBREL_S2][p] = (int16_t)round(TRIG_SCALE * sin(2.0 * theta));
        trig[GAMBREL_C3][p] = (int16_t)round(TRIG_SCALE * cos(3.0 * theta));
        trig[GAMBREL_S3][p] = (int16_t)round(TRIG_SCALE * sin(3.0 * theta));
    }
    trig_ready = 1;
    return (const int16_t (*)[GAMBREL_BINS])trig;
}

/* Negative values are shifted as magnitudes so that the result is a floor
   on every compiler, not only on those that shift signed values arithmetically. */
static int64_t floor_shift(int64_t value, int bits)
{
    if (value >= 0)
        return value >> bits;
    return -((-value + ((int64_t)1 << bits) - 1) >> bits);
}

void gambrel_fit(gambrel_map tower, gambrel_flags mask,
                 int flow_enable, struct gambrel_background *background)
{
    const int16_t (*table)[GAMBREL_BINS] = gambrel_trig_table();
    int k, p, j;

    memset(background, 0, sizeof *background);

    /* Accumulate the unmasked towers */
    for (k = 0; k < GAMBREL_RINGS; k++) {
        for (p = 0; p < GAMBREL_BINS; p++) {
            if (mask[k][p])
                continue;
            background->column_sum[p] += tower[k][p];
            background->ring_total[k] += tower[k][p];
            background->ring_count[k]++;
        }
    }
    for (p = 0; p < GAMBREL_BINS; p++)
        background->event_total += background->column_sum[p];

    /* Form the Fourier sums and coefficients */
    for (j = 0; j < GAMBREL_HARMONICS; j++) {
        int64_t sum = 0;

        for (p = 0; p < GAMBREL_BINS; p++)
            sum += (int64_t)background->column_sum[p] * table[j][p];
        background->fourier_sum[j] = sum;
        if (background->event_total != 0)
            background->coefficient[j] =
                (int32_t)(sum / (int64_t)background->event_total);
    }

    /* Form the modulation of each bin */
    for (p = 0; p < GAMBREL_BINS; p++) {
        int64_t sum = 0;
        int64_t factor;

        if (!flow_enable) {
            background->modulation[p] = 512;
            continue;
        }
        for (j = 0; j < GAMBREL_HARMONICS; j++)
            sum += (int64_t)background->coefficient[j] * table[j][p];
        factor = 512 + floor_shift(sum + 2048, 12);
        if (factor < 0)
            factor = 0;
        if (factor > 1023)
            factor = 1023;
        background->modulation[p] = (uint32_t)factor;
    }

    /* Form the density of each ring */
    for (k = 0; k < GAMBREL_RINGS; k++) {
        if (background->ring_count[k] != 0)
            background->density[k] =
                4 * background->ring_total[k] / background->ring_count[k];
    }
}

void gambrel_subtract(gambrel_map tower,
                      const struct gambrel_background *background,
                      gambrel_map subtracted)
{
    int k, p;

    for (k = 0; k < GAMBREL_RINGS; k++) {
        for (p = 0; p < GAMBREL_BINS; p++) {
            uint32_t product = background->density[k] * background->modulation[p];
            uint32_t level = (product + 1024) >> 11;

            subtracted[k][p] = tower[k][p] > level ? (uint16_t)(tower[k][p] - level) : 0;
        }
    }
}

/* Test one tower against its eight neighbours with the asymmetric tie rule */
static int is_seed(gambrel_map subtracted, unsigned threshold, int ring, int bin)
{
    unsigned centre = subtracted[ring][bin];
    int dk, dp;

    if (centre <= threshold)
        return 0;
    for (dk = -1; dk <= 1; dk++) {
        int k = ring + dk;

        if (k < 0 || k >= GAMBREL_RINGS)
            continue;
        for (dp = -1; dp <= 1; dp++) {
            unsigned other = subtracted[k][(bin + dp + GAMBREL_BINS) % GAMBREL_BINS];
            int strict = dk == -1 || (dk == 0 && dp == -1);

            if (dk == 0 && dp == 0)
                continue;
            if (strict ? centre <= other : centre < other)
                return 0;
        }
    }
    return 1;
}

int gambrel_find_seeds(gambrel_map subtracted, unsigned threshold,
                       gambrel_flags seeds)
{
    int k, p;
    int count = 0;

    for (k = 0; k < GAMBREL_RINGS; k++) {
        for (p = 0; p < GAMBREL_BINS; p++) {
            seeds[k][p] = (uint8_t)is_seed(subtracted, threshold, k, p);
            count += seeds[k][p];
        }
    }
    return count;
}

void gambrel_dilate(gambrel_flags seeds, int mask_enable,
                    gambrel_flags mask)
{
    int k, p, dk, dp;

    memset(mask, 0, sizeof(gambrel_flags));
    if (!mask_enable)
        return;

    /* Mark the 5x5 square of every seed, clipped in eta and wrapped in phi */
    for (k = 0; k < GAMBREL_RINGS; k++) {
        for (p = 0; p < GAMBREL_BINS; p++) {
            if (!seeds[k][p])
                continue;
            for (dk = -2; dk <= 2; dk++) {
                if (k + dk < 0 || k + dk >= GAMBREL_RINGS)
                    continue;
                for (dp = -2; dp <= 2; dp++)
                    mask[k + dk][(p + dp + GAMBREL_BINS) % GAMBREL_BINS] = 1;
            }
        }
    }
}

unsigned gambrel_jet_et(gambrel_map subtracted, int ring, int bin)
{
    unsigned sum = 0;
    int dk, dp;

    for (dk = -2; dk <= 2; dk++) {
        if (ring + dk < 0 || ring + dk >= GAMBREL_RINGS)
            continue;
        for (dp = -2; dp <= 2; dp++)
            sum += subtracted[ring + dk][(bin + dp + GAMBREL_BINS) % GAMBREL_BINS];
    }
    return sum > GAMBREL_MAX_ET ? GAMBREL_MAX_ET : sum;
}

uint32_t gambrel_jet_word(unsigned et, int ring, int bin)
{
    return (uint32_t)et << 12 | (uint32_t)ring << 7 | (uint32_t)bin;
}

/* Order by ET, highest first, then by ring and by phi, lowest first */
static int compare_jets(const void *left, const void *right)
{
    uint32_t a = *(const uint32_t *)left;
    uint32_t b = *(const uint32_t *)right;
    uint32_t et_a = a >> 12;
    uint32_t et_b = b >> 12;

    if (et_a != et_b)
        return et_a > et_b ? -1 : 1;
    if ((a & 0xfff) != (b & 0xfff))
        return (a & 0xfff) < (b & 0xfff) ? -1 : 1;
    return 0;
}

int gambrel_sort_jets(gambrel_map subtracted, gambrel_flags seeds,
                      uint32_t jets[GAMBREL_JETS])
{
    static uint32_t candidates[GAMBREL_RINGS * GAMBREL_BINS];
    int count = 0;
    int k, p, i;

    for (k = 0; k < GAMBREL_RINGS; k++) {
        for (p = 0; p < GAMBREL_BINS; p++) {
            if (seeds[k][p])
                candidates[count++] =
                    gambrel_jet_word(gambrel_jet_et(subtracted, k, p), k, p);
        }
    }
    qsort(candidates, (size_t)count, sizeof candidates[0], compare_jets);

    for (i = 0; i < GAMBREL_JETS; i++)
        jets[i] = i < count ? candidates[i] : 0;
    return count;
}

int gambrel_event(gambrel_map tower,
                  const struct gambrel_settings *settings,
                  uint32_t jets[GAMBREL_JETS], struct gambrel_debug *debug)
{
    static struct gambrel_debug local;
    struct gambrel_debug *state = debug != NULL ? debug : &local;
    gambrel_flags clear;

    memset(clear, 0, sizeof clear);

    /* Fit */
    gambrel_fit(tower, clear, settings->flow_enable, &state->fit);

    /* Pass 2 */
    gambrel_subtract(tower, &state->fit, state->pass2);
    state->seed_count2 = gambrel_find_seeds(state->pass2, settings->mask_threshold,
                                            state->seeds2);
    gambrel_dilate(state->seeds2, settings->mask_enable, state->mask);

    /* Refit */
    gambrel_fit(tower, state->mask, settings->flow_enable, &state->refit);

    /* Pass 3 */
    gambrel_subtract(tower, &state->refit, state->pass3);
    state->seed_count3 = gambrel_find_seeds(state->pass3, settings->jet_threshold,
                                            state->seeds3);
    return gambrel_sort_jets(state->pass3, state->seeds3, jets);
}
