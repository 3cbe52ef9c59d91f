/* Gambrel-JF model check */

#include <stdio.h>
#include <string.h>

#include "gambrel_model.h"

static int failures;

static void expect(const char *what, long long got, long long expected)
{
    if (got == expected) {
        printf("check_model: %s = %lld: ok\n", what, got);
    } else {
        printf("check_model: %s = %lld, expected %lld: FAILED\n", what, got, expected);
        failures++;
    }
}

static struct gambrel_debug debug;
static gambrel_map tower;
static uint32_t jets[GAMBREL_JETS];

static void run(int flow_enable, int mask_enable)
{
    struct gambrel_settings settings = { 0, 0, 20, 20 };

    settings.flow_enable = flow_enable;
    settings.mask_enable = mask_enable;
    gambrel_event(tower, &settings, jets, &debug);
}

/* Check table entries worked out from 2047 cos and sin of 5, 7.5 and 185 degrees */
static void check_table(void)
{
    const int16_t (*table)[GAMBREL_BINS] = gambrel_trig_table();

    printf("check_model: trigonometric table\n");
    expect("T_c2(0)", table[GAMBREL_C2][0], 2039);
    expect("T_s2(0)", table[GAMBREL_S2][0], 178);
    expect("T_c3(0)", table[GAMBREL_C3][0], 2029);
    expect("T_s3(0)", table[GAMBREL_S3][0], 267);
    expect("T_c2(18)", table[GAMBREL_C2][18], -2039);
    expect("T_s2(18)", table[GAMBREL_S2][18], -178);
    expect("T_c2(20)", table[GAMBREL_C2][20], -1855);
    expect("T_s2(20)", table[GAMBREL_S2][20], -865);
    expect("T_c3(20)", table[GAMBREL_C3][20], 1246);
    expect("T_s3(20)", table[GAMBREL_S3][20], -1624);
}

/* Check one tower of 100 at ring 10, bin 20 */
static void check_single_tower(void)
{
    printf("check_model: single tower\n");
    memset(tower, 0, sizeof tower);
    tower[10][20] = 100;
    run(1, 1);

    expect("fit E", debug.fit.event_total, 100);
    expect("fit C(20)", debug.fit.column_sum[20], 100);
    expect("fit Q_c2", debug.fit.fourier_sum[GAMBREL_C2], -185500);
    expect("fit Q_s3", debug.fit.fourier_sum[GAMBREL_S3], -162400);
    expect("fit a_c2", debug.fit.coefficient[GAMBREL_C2], -1855);
    expect("fit a_s2", debug.fit.coefficient[GAMBREL_S2], -865);
    expect("fit a_c3", debug.fit.coefficient[GAMBREL_C3], 1246);
    expect("fit a_s3", debug.fit.coefficient[GAMBREL_S3], -1624);

    /* S(20) = 8379142 clamps high, S(2) = -4189250 clamps low and
       S(0) = -1841789 floors to 62, where truncation would give 63 */
    expect("fit m(20)", debug.fit.modulation[20], 1023);
    expect("fit m(2)", debug.fit.modulation[2], 0);
    expect("fit m(0)", debug.fit.modulation[0], 62);
    expect("fit rho(10)", debug.fit.density[10], 5);
    expect("s2(10,20)", debug.pass2[10][20], 98);
    expect("seeds2", debug.seed_count2, 1);

    expect("refit N(8)", debug.refit.ring_count[8], 67);
    expect("refit N(12)", debug.refit.ring_count[12], 67);
    expect("refit N(13)", debug.refit.ring_count[13], 72);
    expect("refit E", debug.refit.event_total, 0);
    expect("refit a_c2", debug.refit.coefficient[GAMBREL_C2], 0);
    expect("refit m(20)", debug.refit.modulation[20], 512);
    expect("refit rho(10)", debug.refit.density[10], 0);
    expect("jet 0", jets[0], 0x64514);
    expect("jet 1", jets[1], 0);
}

/* Check an empty event */
static void check_empty(void)
{
    int i;
    uint32_t any = 0;

    printf("check_model: empty event\n");
    memset(tower, 0, sizeof tower);
    run(1, 1);
    for (i = 0; i < GAMBREL_JETS; i++)
        any |= jets[i];
    expect("fit E", debug.fit.event_total, 0);
    expect("fit m(7)", debug.fit.modulation[7], 512);
    expect("seeds3", debug.seed_count3, 0);
    expect("jets", any, 0);
}

/* Check a ring of 200 every 5 bins with the flow off: rho = 166, b = 42 */
static void check_masked_ring(void)
{
    int p;

    printf("check_model: fully masked ring\n");
    memset(tower, 0, sizeof tower);
    for (p = 0; p < GAMBREL_BINS; p += 5)
        tower[10][p] = 200;
    run(0, 1);

    expect("fit E", debug.fit.event_total, 3000);
    expect("fit rho(10)", debug.fit.density[10], 166);
    expect("s2(10,35)", debug.pass2[10][35], 158);
    expect("seeds2", debug.seed_count2, 15);
    expect("refit N(10)", debug.refit.ring_count[10], 0);
    expect("refit N(8)", debug.refit.ring_count[8], 0);
    expect("refit rho(10)", debug.refit.density[10], 0);
    expect("seeds3", debug.seed_count3, 15);

    /* Bins 70 and 0 are two apart across the wrap, so their jets hold 400
       and lead. The other thirteen hold 200 and follow in phi order. */
    expect("jet 0", jets[0], 0x190500);
    expect("jet 1", jets[1], 0x190546);
    expect("jet 2", jets[2], 0xc8505);
    expect("jet 11", jets[11], 0xc8532);
}

/* Check plateaus across bins 71 and 0 and across rings 14 and 15 */
static void check_ties(void)
{
    printf("check_model: tie rule\n");
    memset(tower, 0, sizeof tower);
    tower[10][71] = 100;
    tower[10][0] = 100;
    tower[14][5] = 100;
    tower[15][5] = 100;
    run(0, 1);

    expect("fit rho(10)", debug.fit.density[10], 11);
    expect("s2(10,71)", debug.pass2[10][71], 97);
    expect("s2(10,0)", debug.pass2[10][0], 97);
    expect("seed (10,71)", debug.seeds3[10][71], 1);
    expect("seed (10,0)", debug.seeds3[10][0], 0);
    expect("seed (14,5)", debug.seeds3[14][5], 1);
    expect("seed (15,5)", debug.seeds3[15][5], 0);
    expect("jet 0", jets[0], 0xc8547);
    expect("jet 1", jets[1], 0xc8705);
}

/* Check half-up rounding of the background: rho = 6 and m = 512 give b = 1.5, so 2 */
static void check_rounding(void)
{
    printf("check_model: background rounding\n");
    memset(tower, 0, sizeof tower);
    tower[20][30] = 110;
    run(0, 1);

    expect("fit rho(20)", debug.fit.density[20], 6);
    expect("s2(20,30)", debug.pass2[20][30], 108);
    expect("jet 0", jets[0], 0x6ea1e);
}

int main(void)
{
    check_table();
    check_single_tower();
    check_empty();
    check_masked_ring();
    check_ties();
    check_rounding();

    if (failures != 0) {
        printf("check_model: %d checks FAILED\n", failures);
        return 1;
    }
    printf("check_model: all checks passed\n");
    return 0;
}
