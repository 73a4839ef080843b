#include <stdio.h>
#include <stdlib.h>

#include "dpc_cases.h"

struct outputs {
    FILE *moments;
    FILE *phases;
    long moment_count;
    long phase_count;
};

static void write_moment(void *user, const struct dpc_moment *record)
{
    struct outputs *outputs = user;

    fprintf(outputs->moments, "%04x %04x %08x %x\n", (unsigned)(uint16_t)record->cx,
            (unsigned)(uint16_t)record->cy, (unsigned)record->sum, record->flags);
    outputs->moment_count++;
}

static void write_phase(void *user, uint32_t phase_data)
{
    struct outputs *outputs = user;

    fprintf(outputs->phases, "%08x\n", (unsigned)phase_data);
    outputs->phase_count++;
}

static FILE *create(const char *directory, const char *name, const char *suffix)
{
    char path[1024];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s.%s", directory, name, suffix);
    file = fopen(path, "w");
    if (!file)
        perror(path);
    return file;
}

int main(int argc, char **argv)
{
    static struct dpc_model model;
    struct outputs outputs = {0, 0, 0, 0};
    int failed;

    if (argc != 3) {
        fprintf(stderr, "usage: %s CASE_DIRECTORY NAME\n", argv[0]);
        return 2;
    }

    dpc_init(&model);
    outputs.moments = create(argv[1], argv[2], "mom");
    outputs.phases = create(argv[1], argv[2], "phase");
    if (!outputs.moments || !outputs.phases)
        return 1;
    model.moment_sink = write_moment;
    model.phase_sink = write_phase;
    model.user = &outputs;

    failed = dpc_load_config(&model, argv[1], argv[2]) != 0 ||
             dpc_run_pattern(&model, argv[1], argv[2]) != 0;
    failed |= fclose(outputs.moments) != 0;
    failed |= fclose(outputs.phases) != 0;
    if (failed) {
        char path[1024];

        /* leave no partial expectation behind */
        snprintf(path, sizeof path, "%s/%s.mom", argv[1], argv[2]);
        remove(path);
        snprintf(path, sizeof path, "%s/%s.phase", argv[1], argv[2]);
        remove(path);
        fprintf(stderr, "%s: failed\n", argv[2]);
        return 1;
    }

    printf("%-12s %6ld moment records %6ld phase records %3ld tiles, saturations: "
           "unit %ld twiddle %ld filter %ld gain %ld\n",
           argv[2], outputs.moment_count, outputs.phase_count, model.tiles_done,
           model.stats.unit_saturations, model.stats.twiddle_saturations,
           model.stats.filter_saturations, model.stats.gain_saturations);
    return 0;
}
