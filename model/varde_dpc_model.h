#ifndef VARDE_DPC_MODEL_H
#define VARDE_DPC_MODEL_H

#include <stdint.h>

#define DPC_WORDS 1024
#define DPC_LANES 16
#define DPC_TILE 32
#define DPC_POINTS (DPC_TILE * DPC_TILE)
#define DPC_FILTER_WORDS 256
#define DPC_MIN_DIVIDED 16

/* register map */
enum {
    DPC_REG_ID = 0x00,
    DPC_REG_CONTROL = 0x01,
    DPC_REG_CENTRE = 0x02,
    DPC_REG_GAIN = 0x03,
    DPC_REG_STATUS = 0x04,
    DPC_REG_MASK_ADDR = 0x05,
    DPC_REG_MASK_DATA = 0x06,
    DPC_REG_FILTER_ADDR = 0x07,
    DPC_REG_FILTER_DATA = 0x08,
    DPC_REG_DROP_COUNT = 0x09,
    DPC_REG_OVERRUN_COUNT = 0x0A
};

#define DPC_ID_VALUE 0x56445043u

#define DPC_FLAG_ZERO_SUM 1u
#define DPC_FLAG_SATURATED 2u
#define DPC_FLAG_LENGTH 4u

extern const int32_t dpc_twiddle_re[16];
extern const int32_t dpc_twiddle_im[16];

struct dpc_stats {
    long unit_saturations;
    long twiddle_saturations;
    long filter_saturations;
    long gain_saturations;
};

struct dpc_settings {
    int enable;
    int start;
    uint32_t cx;
    uint32_t cy;
};

struct dpc_moment {
    int16_t cx;
    int16_t cy;
    uint32_t sum;
    unsigned flags;
    int start;
};

typedef void (*dpc_moment_sink)(void *user, const struct dpc_moment *record);
typedef void (*dpc_phase_sink)(void *user, uint32_t phase_data);

struct dpc_model {
    /* registers */
    int enable;
    uint32_t centre;
    uint32_t gain;
    int write_refused;
    unsigned mask_addr;
    unsigned mask_part;
    uint32_t mask_parts[4];
    uint8_t mask[DPC_WORDS][DPC_LANES];
    unsigned filter_addr;
    uint32_t filter[DPC_FILTER_WORDS];
    int start_pending;

    /* open pattern */
    int open;
    unsigned words;
    int length_error;
    uint64_t sum;
    uint64_t sum_x;
    uint64_t sum_y;
    struct dpc_settings shadow;

    /* tile writer */
    int16_t tile_i[DPC_POINTS];
    int16_t tile_q[DPC_POINTS];
    unsigned fill;
    unsigned sequence;
    long tiles_done;

    struct dpc_stats stats;
    dpc_moment_sink moment_sink;
    dpc_phase_sink phase_sink;
    void *user;
};

int64_t dpc_rhe(int64_t value, int shift);
int32_t dpc_sat16(int64_t value);

void dpc_fft32(int16_t re[32], int16_t im[32], struct dpc_stats *stats);
void dpc_ifft32(int16_t re[32], int16_t im[32], struct dpc_stats *stats);

unsigned dpc_filter_address(unsigned u, unsigned v);
void dpc_filter_coefficient(const uint32_t *filter, unsigned u, unsigned v,
                            int32_t *c_i, int32_t *c_q);
void dpc_process_tile(const int16_t *tile_i, const int16_t *tile_q,
                      const uint32_t *filter, unsigned gain, unsigned gain2,
                      int16_t *phase, struct dpc_stats *stats);

int dpc_divide(int64_t moment, uint64_t sum, int16_t *centroid);
void dpc_centroid(uint64_t sum, uint64_t sum_x, uint64_t sum_y, unsigned words,
                  int length_error, uint32_t cx, uint32_t cy,
                  struct dpc_moment *record);

void dpc_init(struct dpc_model *model);
int dpc_write(struct dpc_model *model, unsigned address, uint32_t data);
uint32_t dpc_read(const struct dpc_model *model, unsigned address);
void dpc_word(struct dpc_model *model, const uint16_t *pixels, int row_end,
              int pattern_end);

#endif
