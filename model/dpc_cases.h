#ifndef DPC_CASES_H
#define DPC_CASES_H

#include <stdio.h>
#include <stdint.h>

#include "varde_dpc_model.h"

/* tile interval below which the outcome depends on the design's tile time */
#define DPC_TILE_GOAL_CYCLES 12000

struct dpc_burst {
    long gap;
    long words;
    long end_at;
    int row_ok;
    long ux;
    long uy;
    long radius;
    long level;
    uint32_t noise;
    uint32_t seed;
};

uint32_t dpc_mix32(uint32_t value);
void dpc_burst_pixels(const struct dpc_burst *burst, long word, uint16_t *pixels);
int dpc_read_burst(FILE *file, struct dpc_burst *burst, long line);

int dpc_load_config(struct dpc_model *model, const char *directory, const char *name);
int dpc_run_pattern(struct dpc_model *model, const char *directory, const char *name);

#endif
