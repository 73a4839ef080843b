#include <math.h>
#include <stdio.h>
#include <stdlib.h>

#include "dpc_cases.h"

#ifndef M_PI
#define M_PI 3.14159265358979323846
#endif

struct capture {
    int16_t cx[DPC_POINTS];
    int16_t cy[DPC_POINTS];
    unsigned count;
};

static void capture_point(void *user, const struct dpc_moment *record)
{
    struct capture *capture = user;

    if (record->start)
        capture->count = 0;
    if (capture->count < DPC_POINTS) {
        capture->cx[capture->count] = record->cx;
        capture->cy[capture->count] = record->cy;
        capture->count++;
    }
}

static int bin_sign(int u)
{
    if (u == 0 || u == 16)
        return 0;
    return u < 16 ? 1 : -1;
}

/* in-place 1-D DFT of a strided line, sign -1 forward, +1 inverse, no scaling */
static void dft_line(double *re, double *im, int stride, int direction)
{
    double out_re[DPC_TILE];
    double out_im[DPC_TILE];
    int k;
    int n;

    for (k = 0; k < DPC_TILE; k++) {
        out_re[k] = 0.0;
        out_im[k] = 0.0;
        for (n = 0; n < DPC_TILE; n++) {
            double angle = direction * 2.0 * M_PI * (double)((k * n) % DPC_TILE) / DPC_TILE;

            out_re[k] += re[n * stride] * cos(angle) - im[n * stride] * sin(angle);
            out_im[k] += re[n * stride] * sin(angle) + im[n * stride] * cos(angle);
        }
    }
    for (k = 0; k < DPC_TILE; k++) {
        re[k * stride] = out_re[k];
        im[k * stride] = out_im[k];
    }
}

static void dft_tile(double *re, double *im, int direction)
{
    int line;

    for (line = 0; line < DPC_TILE; line++)
        dft_line(re + line * DPC_TILE, im + line * DPC_TILE, 1, direction);
    for (line = 0; line < DPC_TILE; line++)
        dft_line(re + line, im + line, DPC_TILE, direction);
}

/* ideal integration of the same centroids at the scale of the fixed-point result */
static void reference_phase(const struct capture *capture, int gain_shift, double *phase)
{
    static double re[DPC_POINTS];
    static double im[DPC_POINTS];
    int point;

    for (point = 0; point < DPC_POINTS; point++) {
        re[point] = capture->cx[point];
        im[point] = capture->cy[point];
    }
    dft_tile(re, im, -1);
    for (point = 0; point < DPC_POINTS; point++) {
        int u = point % DPC_TILE;
        int v = point / DPC_TILE;
        int kx = u <= 16 ? u : DPC_TILE - u;
        int ky = v <= 16 ? v : DPC_TILE - v;
        double scale = kx + ky == 0 ? 0.0 : (32.0 / (2.0 * M_PI)) / (kx * kx + ky * ky);
        double c_re = -bin_sign(v) * ky * scale;
        double c_im = -bin_sign(u) * kx * scale;
        double p_re = re[point];
        double p_im = im[point];

        re[point] = p_re * c_re - p_im * c_im;
        im[point] = p_re * c_im + p_im * c_re;
    }
    dft_tile(re, im, 1);
    for (point = 0; point < DPC_POINTS; point++)
        phase[point] = re[point] * ldexp(1.0, gain_shift) / (1024.0 * 1024.0);
}

struct result {
    double rms_percent;
    double range;
    long saturations;
};

static struct result evaluate(const struct capture *capture, const uint32_t *filter,
                              unsigned gain, unsigned gain2)
{
    int16_t phase[DPC_POINTS];
    double reference[DPC_POINTS];
    struct dpc_stats stats = {0, 0, 0, 0};
    double low = 1e300;
    double high = -1e300;
    double squares = 0.0;
    struct result result;
    int point;

    dpc_process_tile(capture->cx, capture->cy, filter, gain, gain2, phase, &stats);
    reference_phase(capture, (int)(gain > 12 ? 12 : gain) + (int)gain2, reference);
    for (point = 0; point < DPC_POINTS; point++) {
        double error = phase[point] - reference[point];

        squares += error * error;
        low = fmin(low, reference[point]);
        high = fmax(high, reference[point]);
    }
    result.range = high - low;
    result.rms_percent = 100.0 * sqrt(squares / DPC_POINTS) / result.range;
    result.saturations = stats.unit_saturations + stats.twiddle_saturations +
                         stats.filter_saturations + stats.gain_saturations;
    return result;
}

int main(int argc, char **argv)
{
    static struct dpc_model model;
    struct capture capture;
    struct result result;
    unsigned gain;
    unsigned gain2;
    unsigned chosen_gain;
    unsigned chosen_gain2;
    int best_single = -1;

    if (argc != 3) {
        fprintf(stderr, "usage: %s CASE_DIRECTORY NAME\n", argv[0]);
        return 2;
    }

    dpc_init(&model);
    capture.count = 0;
    model.moment_sink = capture_point;
    model.user = &capture;
    if (dpc_load_config(&model, argv[1], argv[2]) || dpc_run_pattern(&model, argv[1], argv[2]))
        return 1;
    if (capture.count != DPC_POINTS) {
        fprintf(stderr, "%s: the case holds no complete tile\n", argv[2]);
        return 1;
    }
    chosen_gain = model.gain & 15u;
    chosen_gain2 = (model.gain >> 4) & 15u;

    printf("%4s %4s %12s %10s %12s\n", "G", "G2", "phase range", "rms error", "saturations");
    for (gain = 0; gain <= 12; gain++)
        for (gain2 = 0; gain2 <= 15; gain2++) {
            result = evaluate(&capture, model.filter, gain, gain2);
            if (gain2 == 0 && result.saturations == 0)
                best_single = (int)gain;
            printf("%4u %4u %12.0f %9.3f%% %12ld\n", gain, gain2, result.range,
                   result.rms_percent, result.saturations);

            /* larger G2 only saturates more */
            if (result.saturations)
                break;
        }

    result = evaluate(&capture, model.filter, chosen_gain, chosen_gain2);
    printf("case gain G = %u, G2 = %u: phase range %.0f, rms error %.3f%% of the range, "
           "%ld saturations\n",
           chosen_gain, chosen_gain2, result.range, result.rms_percent, result.saturations);
    if (best_single < 0) {
        printf("every G with G2 = 0 saturates\n");
        return 0;
    }
    result = evaluate(&capture, model.filter, (unsigned)best_single, 0);
    printf("largest G without saturation for G2 = 0: G = %d, phase range %.0f, rms error "
           "%.3f%% of the range\n",
           best_single, result.range, result.rms_percent);
    return 0;
}
