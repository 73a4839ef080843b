#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "dpc_cases.h"

#ifndef M_PI
#define M_PI 3.14159265358979323846
#endif

/*
 * Error bound of FFT32 against the exact DFT / 32, as a complex magnitude. Each of the
 * five stages adds at most 0.71 of rounding and 1.0 of twiddle quantization at full
 * scale, later stages never grow it, and the unit twiddle can saturate a tie by 0.5.
 */
#define FFT_MAX_ERROR 9.0
#define FFT_RMS_ERROR 0.6

static int failures;
static uint32_t random_state = 12345;

static uint32_t next_random(void)
{
    random_state++;
    return dpc_mix32(random_state * 0x9E3779B9u);
}

static long uniform(long low, long high)
{
    return low + (long)(next_random() % (uint32_t)(high - low + 1));
}

static void check(int condition, const char *name, const char *detail)
{
    if (!condition) {
        failures++;
        printf("FAIL %s: %s\n", name, detail);
    }
}

static void test_twiddles(void)
{
    int n;

    for (n = 1; n < 16; n++) {
        double angle = 2.0 * M_PI * n / 32.0;

        check(dpc_twiddle_re[n] == lround(32768.0 * cos(angle)), "twiddle", "real part");
        check(dpc_twiddle_im[n] == lround(-32768.0 * sin(angle)), "twiddle", "imaginary part");
    }
    printf("twiddles: 15 entries checked\n");
}

static void test_rounding(void)
{
    static const long long cases[][3] = {
        {1, 1, 0},   {3, 1, 2},   {-1, 1, 0},  {-3, 1, -2}, {5, 2, 1},
        {6, 2, 2},   {-6, 2, -2}, {10, 2, 2},  {-10, 2, -2}, {7, 0, 7},
        {32768, 16, 0}, {98304, 16, 2}, {-98304, 16, -2}, {-32769, 16, -1},
        {65535, 1, 32768}, {-65536, 1, -32768}
    };
    unsigned i;

    for (i = 0; i < sizeof cases / sizeof cases[0]; i++)
        check(dpc_rhe(cases[i][0], (int)cases[i][1]) == cases[i][2], "rhe", "tie or sign");
    check(dpc_sat16(40000) == 32767 && dpc_sat16(-40000) == -32768 && dpc_sat16(-5) == -5,
          "sat16", "clamp");
    printf("rounding: %u rhe cases checked\n", (unsigned)(sizeof cases / sizeof cases[0]));
}

static void reference_dft(const int16_t *re, const int16_t *im, int direction, double *out_re,
                          double *out_im)
{
    int k;
    int n;

    for (k = 0; k < 32; k++) {
        out_re[k] = 0.0;
        out_im[k] = 0.0;
        for (n = 0; n < 32; n++) {
            double angle = direction * 2.0 * M_PI * ((k * n) % 32) / 32.0;

            out_re[k] += (re[n] * cos(angle) - im[n] * sin(angle)) / 32.0;
            out_im[k] += (re[n] * sin(angle) + im[n] * cos(angle)) / 32.0;
        }
    }
}

struct error_summary {
    double largest;
    double squares;
    long components;
};

static void compare_transform(const int16_t *in_re, const int16_t *in_im, int inverse,
                              struct error_summary *summary)
{
    int16_t re[32];
    int16_t im[32];
    double expect_re[32];
    double expect_im[32];
    int k;

    memcpy(re, in_re, sizeof re);
    memcpy(im, in_im, sizeof im);
    if (inverse)
        dpc_ifft32(re, im, 0);
    else
        dpc_fft32(re, im, 0);
    reference_dft(in_re, in_im, inverse ? 1 : -1, expect_re, expect_im);
    for (k = 0; k < 32; k++) {
        double error_re = re[k] - expect_re[k];
        double error_im = im[k] - expect_im[k];

        summary->largest = fmax(summary->largest, hypot(error_re, error_im));
        summary->squares += error_re * error_re + error_im * error_im;
        summary->components += 2;
    }
}

static void report_transform(const char *name, const struct error_summary *summary)
{
    double rms = sqrt(summary->squares / summary->components);
    char detail[160];

    snprintf(detail, sizeof detail, "largest error %.3f (bound %.1f), rms %.3f (bound %.1f)",
             summary->largest, FFT_MAX_ERROR, rms, FFT_RMS_ERROR);
    check(summary->largest <= FFT_MAX_ERROR && rms <= FFT_RMS_ERROR, name, detail);
    printf("%s: %s\n", name, detail);
}

static void test_transform(int inverse)
{
    struct error_summary random_inputs = {0.0, 0.0, 0};
    struct error_summary full_scale = {0.0, 0.0, 0};
    int16_t re[32];
    int16_t im[32];
    int trial;
    int n;

    /* random complex points at half scale cannot saturate */
    for (trial = 0; trial < 2000; trial++) {
        for (n = 0; n < 32; n++) {
            re[n] = (int16_t)uniform(-16384, 16383);
            im[n] = (int16_t)uniform(-16384, 16383);
        }
        compare_transform(re, im, inverse, &random_inputs);
    }

    /* full-scale real points, constants and tones */
    for (trial = 0; trial < 2000; trial++) {
        for (n = 0; n < 32; n++) {
            long pick = uniform(0, 2);

            re[n] = (int16_t)(pick == 0 ? 32767 : pick == 1 ? -32768 : uniform(-32768, 32767));
            im[n] = 0;
        }
        if (trial % 2)
            for (n = 0; n < 32; n++) {
                im[n] = re[n];
                re[n] = 0;
            }
        compare_transform(re, im, inverse, &full_scale);
    }
    for (trial = 0; trial < 32; trial++) {
        for (n = 0; n < 32; n++) {
            double angle = 2.0 * M_PI * ((trial * n) % 32) / 32.0;

            re[n] = (int16_t)lround(32767.0 * cos(angle));
            im[n] = (int16_t)lround(32767.0 * sin(angle));
        }
        compare_transform(re, im, inverse, &full_scale);
        for (n = 0; n < 32; n++) {
            re[n] = trial % 2 ? 32767 : -32768;
            im[n] = trial % 4 < 2 ? 32767 : -32768;
        }
        compare_transform(re, im, inverse, &full_scale);
    }

    report_transform(inverse ? "inverse, random" : "forward, random", &random_inputs);
    report_transform(inverse ? "inverse, full scale" : "forward, full scale", &full_scale);
}

/* round(16 m / S) with ties away from zero, from the quotient and remainder */
static long long direct_centroid(long long moment, unsigned long long sum)
{
    unsigned long long numerator = 16ull * (unsigned long long)(moment < 0 ? -moment : moment);
    unsigned long long quotient = numerator / sum;
    unsigned long long remainder = numerator % sum;

    if (2 * remainder >= sum)
        quotient++;
    return moment < 0 ? -(long long)quotient : (long long)quotient;
}

static void check_division(long long moment, unsigned long long sum)
{
    long long exact = direct_centroid(moment, sum);
    long long clamped = exact > 32767 ? 32767 : exact < -32768 ? -32768 : exact;
    int16_t centroid;
    int saturated = dpc_divide(moment, sum, &centroid);
    char detail[160];

    snprintf(detail, sizeof detail, "Sx %lld S %llu gives %d flag %d, expected %lld flag %d",
             moment, sum, centroid, saturated, clamped, clamped != exact);
    check(centroid == clamped && saturated == (clamped != exact), "divider", detail);
}

static void test_divider(void)
{
    static const long long edges[][2] = {
        {1, 32},      {-1, 32},     {3, 32},      {-3, 32},     {5, 32},
        {-5, 32},     {1, 1},       {-1, 1},      {0, 1},       {2032, 1},
        {-4095, 1},   {4095, 1},    {2047, 1},    {2048, 1},    {-2048, 1},
        {-2049, 1},   {65535, 32},  {-65535, 32}, {65533, 32},  {-65537, 32},
        {1, 3},       {-1, 3},      {2, 3},       {-2, 3}
    };
    unsigned long long big_sum = 17108606400ull;
    struct dpc_moment record;
    unsigned i;
    long trial;

    for (i = 0; i < sizeof edges / sizeof edges[0]; i++)
        check_division(edges[i][0], (unsigned long long)edges[i][1]);
    check_division(4095ll * (long long)big_sum, big_sum);
    check_division(-4095ll * (long long)big_sum, big_sum);
    check_division(2048ll * (long long)big_sum - 1, big_sum);
    check_division(-(long long)big_sum / 32, big_sum);
    check_division((long long)big_sum / 32 + 1, big_sum);

    for (trial = 0; trial < 200000; trial++) {
        unsigned long long sum = trial % 2 ? (unsigned long long)uniform(1, 1000)
                                           : ((unsigned long long)next_random() << 2) + 1;
        long long moment = (long long)(((double)next_random() / 4294967296.0 * 6127.0 - 4095.0) *
                                       (double)sum);

        /* ties are made on purpose in a quarter of the trials */
        if (trial % 4 == 0) {
            sum = 32 * (unsigned long long)uniform(1, 500000000);
            moment = (long long)(2 * uniform(-2000, 2000) + 1) * (long long)(sum / 32);
        }
        check_division(moment, sum);
    }

    /* zero sum and the short-pattern bypass */
    dpc_centroid(0, 0, 0, 1024, 0, 0x400, 0x400, &record);
    check(record.cx == 0 && record.cy == 0 && record.flags == DPC_FLAG_ZERO_SUM, "zero sum",
          "flags");
    dpc_centroid(1000, 100000, 100000, 15, 1, 0, 0, &record);
    check(record.cx == 0 && record.cy == 0 && record.flags == DPC_FLAG_LENGTH, "bypass",
          "15 words");
    dpc_centroid(1000, 100000, 100000, 16, 1, 0, 0, &record);
    check(record.cx == 25600 && record.cy == 25600 && record.flags == DPC_FLAG_LENGTH, "bypass",
          "16 words");
    dpc_centroid(0x123456789ull, 0, 0, 1024, 0, 0, 0, &record);
    check(record.sum == 0xFFFFFFFFu, "sum", "32-bit saturation");
    printf("divider: %u edge cases and 200000 random cases checked\n",
           (unsigned)(sizeof edges / sizeof edges[0]) + 5);
}

static int bin_sign(int u)
{
    if (u == 0 || u == 16)
        return 0;
    return u < 16 ? 1 : -1;
}

static long gradient(int numerator, int kx, int ky)
{
    if (kx == 0 && ky == 0)
        return 0;
    return lround(4096.0 * (32.0 / (2.0 * M_PI)) * numerator / (double)(kx * kx + ky * ky));
}

static void test_filter(void)
{
    uint32_t filter[DPC_FILTER_WORDS];
    int used[DPC_FILTER_WORDS];
    int a;
    int b;
    int u;
    int v;

    memset(filter, 0, sizeof filter);
    memset(used, 0, sizeof used);
    for (b = 0; b <= 16; b++)
        for (a = 0; a <= b; a++)
            filter[b * (b + 1) / 2 + a] = ((uint32_t)gradient(b, a, b) << 16) |
                                          (uint32_t)gradient(a, a, b);

    for (u = 0; u < 32; u++)
        for (v = 0; v < 32; v++) {
            int kx = u <= 16 ? u : 32 - u;
            int ky = v <= 16 ? v : 32 - v;
            unsigned address = dpc_filter_address((unsigned)u, (unsigned)v);
            int32_t c_i;
            int32_t c_q;
            char detail[96];

            snprintf(detail, sizeof detail, "u %d v %d", u, v);
            check(address <= 152 && address == dpc_filter_address((unsigned)v, (unsigned)u),
                  "filter address", detail);
            used[address] = 1;
            dpc_filter_coefficient(filter, (unsigned)u, (unsigned)v, &c_i, &c_q);
            check(c_i == -bin_sign(v) * gradient(ky, kx, ky), "filter cI", detail);
            check(c_q == -bin_sign(u) * gradient(kx, kx, ky), "filter cQ", detail);
            if (u == 16)
                check(c_q == 0, "bin 16 sign", detail);
            if (v == 16)
                check(c_i == 0, "bin 16 sign", detail);
        }
    for (a = 0; a <= 152; a++)
        check(used[a], "filter address", "a word of 0 to 152 is never read");
    printf("filter: 1024 frequency pairs checked, 153 words read\n");
}

static void test_nyquist_tile(void)
{
    uint32_t filter[DPC_FILTER_WORDS];
    int16_t tile_i[DPC_POINTS];
    int16_t tile_q[DPC_POINTS];
    int16_t phase[DPC_POINTS];
    int point;
    int nonzero = 0;

    for (point = 0; point < DPC_FILTER_WORDS; point++)
        filter[point] = 0x7FFF7FFFu;
    for (point = 0; point < DPC_POINTS; point++) {
        tile_i[point] = 0;
        tile_q[point] = (int16_t)(point % 2 ? -256 : 256);
    }
    dpc_process_tile(tile_i, tile_q, filter, 12, 15, phase, 0);
    for (point = 0; point < DPC_POINTS; point++)
        nonzero += phase[point] != 0;
    check(nonzero == 0, "bin 16 tile", "Cy = 256 (-1)^x leaks into the phase");
    printf("bin 16 tile: %d of 1024 phase values nonzero\n", nonzero);
}

static void test_moment_sums(void)
{
    static struct dpc_model model;
    uint16_t pixels[DPC_LANES];
    int trial;

    for (trial = 0; trial < 20; trial++) {
        uint64_t row_sum = 0;
        uint64_t row_x = 0;
        uint64_t sum = 0;
        uint64_t sum_x = 0;
        uint64_t sum_y = 0;
        unsigned word;
        unsigned lane;

        dpc_init(&model);
        for (word = 0; word < DPC_WORDS; word++)
            for (lane = 0; lane < DPC_LANES; lane++)
                model.mask[word][lane] = (uint8_t)(trial == 0 ? 255 : next_random());
        dpc_write(&model, DPC_REG_CONTROL, 1);

        /* word sums, row and pattern accumulators */
        for (word = 0; word < DPC_WORDS - 1; word++) {
            uint64_t word_sum = 0;
            uint64_t lane_moment = 0;

            for (lane = 0; lane < DPC_LANES; lane++) {
                uint64_t product;

                pixels[lane] = (uint16_t)(trial == 0 ? 4095 : next_random() & 0xFFFu);
                product = (uint64_t)pixels[lane] * model.mask[word][lane];
                word_sum += product;
                lane_moment += lane * product;
            }
            row_sum += word_sum;
            row_x += 16 * (word % 8) * word_sum + lane_moment;
            if (word % 8 == 7 || word == DPC_WORDS - 2) {
                sum += row_sum;
                sum_x += row_x;
                sum_y += (word / 8) * row_sum;
                row_sum = 0;
                row_x = 0;
            }
            dpc_word(&model, pixels, word % 8 == 7, 0);
        }
        check(model.sum == sum && model.sum_x == sum_x && model.sum_y == sum_y, "moment sums",
              "row accumulation differs");
    }
    printf("moment sums: 20 patterns checked\n");
}

int main(void)
{
    test_twiddles();
    test_rounding();
    test_transform(0);
    test_transform(1);
    test_divider();
    test_filter();
    test_nyquist_tile();
    test_moment_sums();

    if (failures) {
        printf("model self-test FAILED: %d checks\n", failures);
        return 1;
    }
    printf("model self-test passed\n");
    return 0;
}
