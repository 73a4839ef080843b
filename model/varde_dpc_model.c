#include "varde_dpc_model.h"

#include <string.h>

/* forward twiddles, index n = 1 to 15 (index 0 is the unit twiddle) */
const int32_t dpc_twiddle_re[16] = {
    32768, 32138, 30274, 27246, 23170, 18205, 12540, 6393,
    0, -6393, -12540, -18205, -23170, -27246, -30274, -32138
};
const int32_t dpc_twiddle_im[16] = {
    0, -6393, -12540, -18205, -23170, -27246, -30274, -32138,
    -32768, -32138, -30274, -27246, -23170, -18205, -12540, -6393
};

int64_t dpc_rhe(int64_t value, int shift)
{
    int64_t unit;
    int64_t quotient;
    int64_t remainder;

    if (shift == 0)
        return value;
    unit = (int64_t)1 << shift;
    quotient = value / unit;
    remainder = value % unit;
    if (remainder < 0) {
        quotient -= 1;
        remainder += unit;
    }
    if (remainder > unit / 2 || (remainder == unit / 2 && quotient % 2 != 0))
        quotient += 1;
    return quotient;
}

int32_t dpc_sat16(int64_t value)
{
    if (value > 32767)
        return 32767;
    if (value < -32768)
        return -32768;
    return (int32_t)value;
}

static int32_t count_sat16(int64_t value, long *counter)
{
    int32_t result = dpc_sat16(value);

    if (counter && result != value)
        (*counter)++;
    return result;
}

static unsigned bitrev5(unsigned k)
{
    unsigned result = 0;
    int bit;

    for (bit = 0; bit < 5; bit++)
        if (k & (1u << bit))
            result |= 1u << (4 - bit);
    return result;
}

void dpc_fft32(int16_t re[32], int16_t im[32], struct dpc_stats *stats)
{
    int32_t a_re[32];
    int32_t a_im[32];
    long *unit_count = stats ? &stats->unit_saturations : 0;
    long *twiddle_count = stats ? &stats->twiddle_saturations : 0;
    int stage;
    unsigned k;

    for (k = 0; k < 32; k++) {
        a_re[k] = re[k];
        a_im[k] = im[k];
    }

    for (stage = 0; stage < 5; stage++) {
        unsigned half = 16u >> stage;
        unsigned base;
        unsigned j;

        for (base = 0; base < 32; base += 2 * half) {
            for (j = 0; j < half; j++) {
                unsigned top = base + j;
                unsigned bottom = base + j + half;
                unsigned n = j << stage;
                int64_t d_re = (int64_t)a_re[top] - a_re[bottom];
                int64_t d_im = (int64_t)a_im[top] - a_im[bottom];

                a_re[top] = (int32_t)dpc_rhe((int64_t)a_re[top] + a_re[bottom], 1);
                a_im[top] = (int32_t)dpc_rhe((int64_t)a_im[top] + a_im[bottom], 1);

                if (n == 0) {
                    a_re[bottom] = count_sat16(dpc_rhe(d_re, 1), unit_count);
                    a_im[bottom] = count_sat16(dpc_rhe(d_im, 1), unit_count);
                } else {
                    int64_t p_re = d_re * dpc_twiddle_re[n] - d_im * dpc_twiddle_im[n];
                    int64_t p_im = d_re * dpc_twiddle_im[n] + d_im * dpc_twiddle_re[n];

                    a_re[bottom] = count_sat16(dpc_rhe(p_re, 16), twiddle_count);
                    a_im[bottom] = count_sat16(dpc_rhe(p_im, 16), twiddle_count);
                }
            }
        }
    }

    /* bit-reversed positions to natural order */
    for (k = 0; k < 32; k++) {
        re[k] = (int16_t)a_re[bitrev5(k)];
        im[k] = (int16_t)a_im[bitrev5(k)];
    }
}

void dpc_ifft32(int16_t re[32], int16_t im[32], struct dpc_stats *stats)
{
    dpc_fft32(im, re, stats);
}

static unsigned bin_magnitude(unsigned u)
{
    return u <= 16 ? u : 32 - u;
}

static int bin_sign(unsigned u)
{
    if (u == 0 || u == 16)
        return 0;
    return u < 16 ? 1 : -1;
}

unsigned dpc_filter_address(unsigned u, unsigned v)
{
    unsigned kx = bin_magnitude(u);
    unsigned ky = bin_magnitude(v);
    unsigned low = kx < ky ? kx : ky;
    unsigned high = kx < ky ? ky : kx;

    return high * (high + 1) / 2 + low;
}

void dpc_filter_coefficient(const uint32_t *filter, unsigned u, unsigned v,
                            int32_t *c_i, int32_t *c_q)
{
    uint32_t word = filter[dpc_filter_address(u, v)];
    int32_t low_half = (int16_t)(word & 0xFFFFu);
    int32_t high_half = (int16_t)(word >> 16);
    int32_t h_x;
    int32_t h_y;

    if (bin_magnitude(u) <= bin_magnitude(v)) {
        h_x = low_half;
        h_y = high_half;
    } else {
        h_x = high_half;
        h_y = low_half;
    }
    *c_i = -bin_sign(v) * h_y;
    *c_q = -bin_sign(u) * h_x;
}

void dpc_process_tile(const int16_t *tile_i, const int16_t *tile_q,
                      const uint32_t *filter, unsigned gain, unsigned gain2,
                      int16_t *phase, struct dpc_stats *stats)
{
    int16_t point_i[DPC_TILE][DPC_TILE];
    int16_t point_q[DPC_TILE][DPC_TILE];
    int16_t line_i[DPC_TILE];
    int16_t line_q[DPC_TILE];
    unsigned effective_gain = gain > 12 ? 12 : gain;
    long *filter_count = stats ? &stats->filter_saturations : 0;
    long *gain_count = stats ? &stats->gain_saturations : 0;
    unsigned x;
    unsigned y;

    for (y = 0; y < DPC_TILE; y++)
        for (x = 0; x < DPC_TILE; x++) {
            point_i[y][x] = tile_i[y * DPC_TILE + x];
            point_q[y][x] = tile_q[y * DPC_TILE + x];
        }

    /* forward rows */
    for (y = 0; y < DPC_TILE; y++)
        dpc_fft32(point_i[y], point_q[y], stats);

    /* forward columns and filter */
    for (x = 0; x < DPC_TILE; x++) {
        for (y = 0; y < DPC_TILE; y++) {
            line_i[y] = point_i[y][x];
            line_q[y] = point_q[y][x];
        }
        dpc_fft32(line_i, line_q, stats);
        for (y = 0; y < DPC_TILE; y++) {
            int32_t c_i;
            int32_t c_q;
            int64_t p_i = line_i[y];
            int64_t p_q = line_q[y];

            dpc_filter_coefficient(filter, x, y, &c_i, &c_q);
            point_i[y][x] = (int16_t)count_sat16(
                dpc_rhe(p_i * c_i - p_q * c_q, 12 - (int)effective_gain), filter_count);
            point_q[y][x] = (int16_t)count_sat16(
                dpc_rhe(p_i * c_q + p_q * c_i, 12 - (int)effective_gain), filter_count);
        }
    }

    /* inverse columns and inverse gain */
    for (x = 0; x < DPC_TILE; x++) {
        for (y = 0; y < DPC_TILE; y++) {
            line_i[y] = point_i[y][x];
            line_q[y] = point_q[y][x];
        }
        dpc_ifft32(line_i, line_q, stats);
        for (y = 0; y < DPC_TILE; y++) {
            point_i[y][x] = (int16_t)count_sat16((int64_t)line_i[y] * ((int64_t)1 << gain2),
                                                 gain_count);
            point_q[y][x] = (int16_t)count_sat16((int64_t)line_q[y] * ((int64_t)1 << gain2),
                                                 gain_count);
        }
    }

    /* inverse rows */
    for (y = 0; y < DPC_TILE; y++)
        dpc_ifft32(point_i[y], point_q[y], stats);

    for (y = 0; y < DPC_TILE; y++)
        for (x = 0; x < DPC_TILE; x++)
            phase[y * DPC_TILE + x] = point_i[y][x];
}

int dpc_divide(int64_t moment, uint64_t sum, int16_t *centroid)
{
    uint64_t magnitude = (uint64_t)(moment < 0 ? -moment : moment);
    uint64_t quotient = (32 * magnitude + sum) / (2 * sum);
    int64_t value = moment < 0 ? -(int64_t)quotient : (int64_t)quotient;
    int32_t clamped = dpc_sat16(value);

    *centroid = (int16_t)clamped;
    return clamped != value;
}

void dpc_centroid(uint64_t sum, uint64_t sum_x, uint64_t sum_y, unsigned words,
                  int length_error, uint32_t cx, uint32_t cy,
                  struct dpc_moment *record)
{
    record->cx = 0;
    record->cy = 0;
    record->flags = 0;
    record->start = 0;
    record->sum = sum > 0xFFFFFFFFu ? 0xFFFFFFFFu : (uint32_t)sum;

    if (sum == 0)
        record->flags |= DPC_FLAG_ZERO_SUM;
    if (length_error)
        record->flags |= DPC_FLAG_LENGTH;

    if (sum > 0 && words >= DPC_MIN_DIVIDED) {
        int64_t moment_x = 16 * (int64_t)sum_x - (int64_t)cx * (int64_t)sum;
        int64_t moment_y = 16 * (int64_t)sum_y - (int64_t)cy * (int64_t)sum;
        int saturated = dpc_divide(moment_x, sum, &record->cx);

        saturated |= dpc_divide(moment_y, sum, &record->cy);
        if (saturated)
            record->flags |= DPC_FLAG_SATURATED;
    }
}

void dpc_init(struct dpc_model *model)
{
    memset(model, 0, sizeof *model);
}

static int mask_writable(const struct dpc_model *model)
{
    return !model->enable && !(model->open && model->shadow.enable);
}

int dpc_write(struct dpc_model *model, unsigned address, uint32_t data)
{
    switch (address) {
    case DPC_REG_CONTROL:
        if ((data & 2u) && model->enable) {
            model->write_refused = 1;
            return 0;
        }
        if (data & 2u) {
            model->open = 0;
            model->words = 0;
            model->sum = 0;
            model->sum_x = 0;
            model->sum_y = 0;
        }
        if (!model->enable && (data & 1u))
            model->start_pending = 1;
        model->enable = (int)(data & 1u);
        return 1;
    case DPC_REG_CENTRE:
        model->centre = data & 0x0FFF0FFFu;
        return 1;
    case DPC_REG_GAIN:
        model->gain = data & 0xFFu;
        return 1;
    case DPC_REG_STATUS:
        if (data & 0x100u)
            model->write_refused = 0;
        return 1;
    case DPC_REG_MASK_ADDR:
        model->mask_addr = data & 0x3FFu;
        model->mask_part = 0;
        return 1;
    case DPC_REG_MASK_DATA:
        if (!mask_writable(model)) {
            model->write_refused = 1;
            return 0;
        }
        model->mask_parts[model->mask_part++] = data;
        if (model->mask_part == 4) {
            unsigned lane;

            for (lane = 0; lane < DPC_LANES; lane++)
                model->mask[model->mask_addr][lane] =
                    (uint8_t)(model->mask_parts[lane / 4] >> (8 * (lane % 4)));
            model->mask_addr = (model->mask_addr + 1) & 0x3FFu;
            model->mask_part = 0;
        }
        return 1;
    case DPC_REG_FILTER_ADDR:
        model->filter_addr = data & 0xFFu;
        return 1;
    case DPC_REG_FILTER_DATA:
        /* tiles are processed at once, so the filter is always writable here */
        model->filter[model->filter_addr] = data;
        model->filter_addr = (model->filter_addr + 1) & 0xFFu;
        return 1;
    default:
        return address <= DPC_REG_OVERRUN_COUNT;
    }
}

uint32_t dpc_read(const struct dpc_model *model, unsigned address)
{
    int busy = model->open && model->shadow.enable;

    switch (address) {
    case DPC_REG_ID:
        return DPC_ID_VALUE;
    case DPC_REG_CONTROL:
        return (uint32_t)model->enable;
    case DPC_REG_CENTRE:
        return model->centre;
    case DPC_REG_GAIN:
        return model->gain;
    case DPC_REG_STATUS:
        return (uint32_t)mask_writable(model) | 2u | ((uint32_t)model->open << 2) |
               ((uint32_t)busy << 3) | ((uint32_t)model->write_refused << 8);
    case DPC_REG_MASK_ADDR:
        return model->mask_addr;
    case DPC_REG_FILTER_ADDR:
        return model->filter_addr;
    default:
        return 0;
    }
}

static void fill_tile(struct dpc_model *model, const struct dpc_moment *record)
{
    int16_t phase[DPC_POINTS];
    unsigned point;

    if (record->start) {
        model->fill = 0;
        model->sequence = 0;
    }
    model->tile_i[model->fill] = record->cx;
    model->tile_q[model->fill] = record->cy;
    model->fill++;
    if (model->fill < DPC_POINTS)
        return;

    dpc_process_tile(model->tile_i, model->tile_q, model->filter, model->gain & 15u,
                     (model->gain >> 4) & 15u, phase, &model->stats);
    for (point = 0; point < DPC_POINTS; point++) {
        uint32_t data = ((uint32_t)(uint16_t)phase[point] << 16) | (model->sequence << 10) |
                        ((point / DPC_TILE) << 5) | (point % DPC_TILE);

        if (model->phase_sink)
            model->phase_sink(model->user, data);
    }
    model->sequence = (model->sequence + 1) & 63u;
    model->fill = 0;
    model->tiles_done++;
}

void dpc_word(struct dpc_model *model, const uint16_t *pixels, int row_end,
              int pattern_end)
{
    unsigned index;
    int last;

    /* open */
    if (!model->open) {
        model->open = 1;
        model->words = 0;
        model->length_error = 0;
        model->sum = 0;
        model->sum_x = 0;
        model->sum_y = 0;
        model->shadow.enable = model->enable;
        model->shadow.cx = model->centre & 0xFFFu;
        model->shadow.cy = (model->centre >> 16) & 0xFFFu;
        model->shadow.start = model->enable && model->start_pending;
        if (model->shadow.start)
            model->start_pending = 0;
    }

    /* accumulate */
    index = model->words;
    if (model->shadow.enable) {
        uint64_t y = index / 8;
        unsigned lane;

        for (lane = 0; lane < DPC_LANES; lane++) {
            uint64_t x = 16 * (index % 8) + lane;
            uint64_t product = (uint64_t)(pixels[lane] & 0xFFFu) * model->mask[index][lane];

            model->sum += product;
            model->sum_x += x * product;
            model->sum_y += y * product;
        }
    }
    if ((row_end != 0) != (index % 8 == 7))
        model->length_error = 1;
    model->words++;

    /* close */
    last = index == DPC_WORDS - 1;
    if (!pattern_end && !last)
        return;
    if (!(last && pattern_end))
        model->length_error = 1;
    model->open = 0;

    if (model->shadow.enable) {
        struct dpc_moment record;

        dpc_centroid(model->sum, model->sum_x, model->sum_y, model->words,
                     model->length_error, model->shadow.cx, model->shadow.cy, &record);
        record.start = model->shadow.start;
        if (model->moment_sink)
            model->moment_sink(model->user, &record);
        fill_tile(model, &record);
    }
}
