/* Gambrel-JF reference model */

#ifndef GAMBREL_MODEL_H
#define GAMBREL_MODEL_H

#include <stdint.h>

#define GAMBREL_RINGS 32
#define GAMBREL_BINS 72
#define GAMBREL_JETS 12
#define GAMBREL_HARMONICS 4
#define GAMBREL_MAX_ET 16383

typedef uint16_t gambrel_map[GAMBREL_RINGS][GAMBREL_BINS];
typedef uint8_t gambrel_flags[GAMBREL_RINGS][GAMBREL_BINS];

/* Harmonic order in the table, the sums and the coefficients */
enum gambrel_harmonic { GAMBREL_C2, GAMBREL_S2, GAMBREL_C3, GAMBREL_S3 };

struct gambrel_settings {
    int flow_enable;
    int mask_enable;
    unsigned mask_threshold;
    unsigned jet_threshold;
};

/* One background set, named as in the specification (C, R, N, E, Q, a, m, rho) */
struct gambrel_background {
    uint32_t column_sum[GAMBREL_BINS];
    uint32_t ring_total[GAMBREL_RINGS];
    uint32_t ring_count[GAMBREL_RINGS];
    uint32_t event_total;
    int64_t fourier_sum[GAMBREL_HARMONICS];
    int32_t coefficient[GAMBREL_HARMONICS];
    uint32_t modulation[GAMBREL_BINS];
    uint32_t density[GAMBREL_RINGS];
};

struct gambrel_debug {
    struct gambrel_background fit;
    struct gambrel_background refit;
    gambrel_map pass2;
    gambrel_flags seeds2;
    gambrel_flags mask;
    gambrel_map pass3;
    gambrel_flags seeds3;
    int seed_count2;
    int seed_count3;
};

const int16_t (*gambrel_trig_table(void))[GAMBREL_BINS];

void gambrel_fit(gambrel_map tower, gambrel_flags mask,
                 int flow_enable, struct gambrel_background *background);
void gambrel_subtract(gambrel_map tower,
                      const struct gambrel_background *background,
                      gambrel_map subtracted);
int gambrel_find_seeds(gambrel_map subtracted, unsigned threshold,
                       gambrel_flags seeds);
void gambrel_dilate(gambrel_flags seeds, int mask_enable,
                    gambrel_flags mask);
unsigned gambrel_jet_et(gambrel_map subtracted, int ring, int bin);
int gambrel_sort_jets(gambrel_map subtracted, gambrel_flags seeds,
                      uint32_t jets[GAMBREL_JETS]);
int gambrel_event(gambrel_map tower,
                  const struct gambrel_settings *settings,
                  uint32_t jets[GAMBREL_JETS], struct gambrel_debug *debug);

uint32_t gambrel_jet_word(unsigned et, int ring, int bin);

#endif
