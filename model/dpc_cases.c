#include "dpc_cases.h"

#include <ctype.h>
#include <stdlib.h>
#include <string.h>

uint32_t dpc_mix32(uint32_t value)
{
    value ^= value >> 16;
    value *= 0x7feb352du;
    value ^= value >> 15;
    value *= 0x846ca68bu;
    value ^= value >> 16;
    return value;
}

void dpc_burst_pixels(const struct dpc_burst *burst, long word, uint16_t *pixels)
{
    long radius = 16 * burst->radius;
    long y = (word / 8) % 128;
    int lane;

    for (lane = 0; lane < DPC_LANES; lane++) {
        long x = 16 * (word % 8) + lane;
        long long dx = 16 * x - burst->ux;
        long long dy = 16 * y - burst->uy;
        int inside = dx * dx + dy * dy <= (long long)radius * radius;
        uint32_t noise = dpc_mix32(burst->seed ^ (uint32_t)(16 * word + lane)) & burst->noise;
        long value = (inside ? burst->level : 0) + (long)noise;

        pixels[lane] = (uint16_t)(value > 4095 ? 4095 : value);
    }
}

int dpc_read_burst(FILE *file, struct dpc_burst *burst, long line)
{
    char text[512];
    char extra[2];
    unsigned long noise;
    unsigned long seed;
    int fields;

    if (!fgets(text, sizeof text, file))
        return 0;
    fields = sscanf(text, "%ld %ld %ld %d %ld %ld %ld %ld %lu %lu %1s", &burst->gap,
                    &burst->words, &burst->end_at, &burst->row_ok, &burst->ux, &burst->uy,
                    &burst->radius, &burst->level, &noise, &seed, extra);
    if (fields != 10 || burst->gap < 0 || burst->words < 1 || burst->end_at < -1 ||
        burst->end_at >= burst->words || (burst->row_ok != 0 && burst->row_ok != 1) ||
        burst->radius < 0 || burst->level < 0 || burst->level > 4095 || noise > 4095 ||
        seed > 0xFFFFFFFFul) {
        fprintf(stderr, "pattern line %ld not understood: %s", line, text);
        return -1;
    }
    burst->noise = (uint32_t)noise;
    burst->seed = (uint32_t)seed;
    return 1;
}

static FILE *open_case_file(const char *directory, const char *name, const char *suffix)
{
    char path[1024];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s.%s", directory, name, suffix);
    file = fopen(path, "r");
    if (!file)
        perror(path);
    return file;
}

static int parse_hex(const char *text, unsigned digits, uint32_t *value)
{
    unsigned i;

    *value = 0;
    for (i = 0; i < digits; i++) {
        int c = text[i];

        if (!isxdigit(c))
            return -1;
        *value = (*value << 4) | (uint32_t)(isdigit(c) ? c - '0' : tolower(c) - 'a' + 10);
    }
    return 0;
}

static int table_line(FILE *file, char *text, size_t size, size_t digits)
{
    size_t length;

    if (!fgets(text, (int)size, file))
        return -1;
    length = strcspn(text, "\r\n");
    text[length] = 0;
    return length == digits ? 0 : -1;
}

static int load_mask(struct dpc_model *model, const char *directory, const char *name)
{
    FILE *file = open_case_file(directory, name, "mask");
    char text[64];
    unsigned word;

    if (!file)
        return -1;
    dpc_write(model, DPC_REG_MASK_ADDR, 0);
    for (word = 0; word < DPC_WORDS; word++) {
        int part;

        if (table_line(file, text, sizeof text, 32)) {
            fprintf(stderr, "%s.mask: line %u is not 32 hex digits\n", name, word + 1);
            fclose(file);
            return -1;
        }
        for (part = 0; part < 4; part++) {
            uint32_t value;

            if (parse_hex(text + 8 * (3 - part), 8, &value)) {
                fprintf(stderr, "%s.mask: line %u is not hex\n", name, word + 1);
                fclose(file);
                return -1;
            }
            if (!dpc_write(model, DPC_REG_MASK_DATA, value)) {
                fprintf(stderr, "%s.mask: write refused\n", name);
                fclose(file);
                return -1;
            }
        }
    }
    if (fgets(text, sizeof text, file)) {
        fprintf(stderr, "%s.mask: more than %d lines\n", name, DPC_WORDS);
        fclose(file);
        return -1;
    }
    fclose(file);
    return 0;
}

static int load_filter(struct dpc_model *model, const char *directory, const char *name)
{
    FILE *file = open_case_file(directory, name, "filter");
    char text[64];
    unsigned word;

    if (!file)
        return -1;
    dpc_write(model, DPC_REG_FILTER_ADDR, 0);
    for (word = 0; word < DPC_FILTER_WORDS; word++) {
        uint32_t value;

        if (table_line(file, text, sizeof text, 8) || parse_hex(text, 8, &value)) {
            fprintf(stderr, "%s.filter: line %u is not 8 hex digits\n", name, word + 1);
            fclose(file);
            return -1;
        }
        dpc_write(model, DPC_REG_FILTER_DATA, value);
    }
    if (fgets(text, sizeof text, file)) {
        fprintf(stderr, "%s.filter: more than %d lines\n", name, DPC_FILTER_WORDS);
        fclose(file);
        return -1;
    }
    fclose(file);
    return 0;
}

int dpc_load_config(struct dpc_model *model, const char *directory, const char *name)
{
    FILE *file = open_case_file(directory, name, "cfg");
    char text[512];
    long line = 0;
    int result = 0;

    if (!file)
        return -1;
    while (result == 0 && fgets(text, sizeof text, file)) {
        char command[16];
        char argument[256];
        char data[16];
        char extra[2];
        uint32_t address;
        uint32_t value;
        int fields;

        line++;
        if (text[0] == '#')
            continue;
        fields = sscanf(text, "%15s %255s %15s %1s", command, argument, data, extra);
        if (fields == 3 && strcmp(command, "write") == 0 && strlen(argument) == 2 &&
            strlen(data) == 8 && !parse_hex(argument, 2, &address) &&
            !parse_hex(data, 8, &value)) {
            if (!dpc_write(model, address, value)) {
                fprintf(stderr, "%s.cfg line %ld: write refused\n", name, line);
                result = -1;
            }
        } else if (fields == 2 && strcmp(command, "mask") == 0) {
            result = load_mask(model, directory, argument);
        } else if (fields == 2 && strcmp(command, "filter") == 0) {
            result = load_filter(model, directory, argument);
        } else {
            fprintf(stderr, "%s.cfg line %ld not understood: %s", name, line, text);
            result = -1;
        }
    }
    fclose(file);
    return result;
}

int dpc_run_pattern(struct dpc_model *model, const char *directory, const char *name)
{
    FILE *file = open_case_file(directory, name, "pat");
    struct dpc_burst burst;
    long long cycle = 0;
    long long last_tile_cycle = -1;
    long tiles = model->tiles_done;
    long line = 0;
    int status;

    if (!file)
        return -1;
    while ((status = dpc_read_burst(file, &burst, ++line)) == 1) {
        long word;

        cycle += burst.gap;
        for (word = 0; word < burst.words; word++) {
            uint16_t pixels[DPC_LANES];

            dpc_burst_pixels(&burst, word, pixels);
            dpc_word(model, pixels, burst.row_ok && word % 8 == 7, word == burst.end_at);
            cycle++;

            /*
             * tiles are processed at once here, so a case whose tiles complete closer
             * than the goal is rejected
             */
            if (model->tiles_done != tiles) {
                if (last_tile_cycle >= 0 && cycle - last_tile_cycle < DPC_TILE_GOAL_CYCLES) {
                    fprintf(stderr,
                            "%s.pat line %ld: tile completes %lld cycles after the last one\n",
                            name, line, cycle - last_tile_cycle);
                    fclose(file);
                    return -1;
                }
                tiles = model->tiles_done;
                last_tile_cycle = cycle;
            }
        }
    }
    fclose(file);
    return status;
}
