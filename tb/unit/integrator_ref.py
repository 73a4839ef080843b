#!/usr/bin/env python3
"""Bit-exact integrator arithmetic and stimulus for the integrator unit testbench."""

import argparse
import random
from pathlib import Path

# (wr, wi) for n = 1 to 15, Q1.15
TWIDDLES = [
    None,
    (32138, -6393), (30274, -12540), (27246, -18205), (23170, -23170),
    (18205, -27246), (12540, -30274), (6393, -32138), (0, -32768),
    (-6393, -32138), (-12540, -30274), (-18205, -27246), (-23170, -23170),
    (-27246, -18205), (-30274, -12540), (-32138, -6393),
]


def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev5(k):
    return int(f"{k:05b}"[::-1], 2)


def fft32(points):
    p = list(points)
    for stage in range(5):
        h = 16 >> stage
        for base in range(0, 32, 2 * h):
            for j in range(h):
                a_i, a_q = p[base + j]
                c_i, c_q = p[base + j + h]
                d_i = a_i - c_i
                d_q = a_q - c_q
                n = j << stage
                p[base + j] = (rhe(a_i + c_i, 1), rhe(a_q + c_q, 1))
                if n == 0:
                    lower = (sat16(rhe(d_i, 1)), sat16(rhe(d_q, 1)))
                else:
                    wr, wi = TWIDDLES[n]
                    lower = (sat16(rhe(d_i * wr - d_q * wi, 16)),
                             sat16(rhe(d_i * wi + d_q * wr, 16)))
                p[base + j + h] = lower
    return [p[bitrev5(k)] for k in range(32)]


def ifft32(points):
    swapped = [(q, i) for i, q in points]
    return [(q, i) for i, q in fft32(swapped)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def magnitude_and_sign(u):
    if u == 0 or u == 16:
        return min(u, 32 - u), 0
    return min(u, 32 - u), (1 if u < 16 else -1)


def filter_point(point, u, v, table, gain):
    kx, sx = magnitude_and_sign(u)
    ky, sy = magnitude_and_sign(v)
    a, b = min(kx, ky), max(kx, ky)
    word = table[b * (b + 1) // 2 + a]
    low, high = signed16(word), signed16(word >> 16)
    hx, hy = (low, high) if kx <= ky else (high, low)
    c_i = -sy * hy
    c_q = -sx * hx
    shift = 12 - min(gain, 12)
    p_i, p_q = point
    return (sat16(rhe(p_i * c_i - p_q * c_q, shift)),
            sat16(rhe(p_i * c_q + p_q * c_i, shift)))


def tile_phase(tile, table, gain, gain_inverse):
    """tile[y][x] = (I, Q); returns phase[y][x]"""
    p = [list(row) for row in tile]
    for y in range(32):
        p[y] = fft32(p[y])
    for u in range(32):
        column = fft32([p[y][u] for y in range(32)])
        for v in range(32):
            p[v][u] = filter_point(column[v], u, v, table, gain)
    for u in range(32):
        column = ifft32([p[y][u] for y in range(32)])
        for v in range(32):
            i, q = column[v]
            p[v][u] = (sat16(i << gain_inverse), sat16(q << gain_inverse))
    for v in range(32):
        p[v] = ifft32(p[v])
    return [[p[y][x][0] for x in range(32)] for y in range(32)]


def records(phase, sequence):
    return [((phase[y][x] & 0xFFFF) << 16) | (sequence << 10) | (y << 5) | x
            for y in range(32) for x in range(32)]


# stimulus events: [63:60] kind, payload below
EVENT_RECORD = 1        # [32] start, [31:16] cy, [15:0] cx
EVENT_FILTER = 2        # [39:32] address, [31:0] word
EVENT_GAIN = 3          # [7:4] G2, [3:0] G
EVENT_WAIT_IDLE = 4     # until processing is low
EVENT_READY = 5         # [0] random phase_ready
EVENT_MEASURE = 6       # report the tile time of the next tile
EVENT_OVERRUNS = 7      # [15:0] expected overrun pulses so far
EVENT_END = 8           # [31:0] expected phase records in all


def event(kind, payload=0):
    return (kind << 60) | payload


def random_table(rng, full_scale=False):
    if full_scale:
        return [rng.choice([0x8000, 0x7FFF, 0x8001, 0xFFFF]) |
                (rng.choice([0x8000, 0x7FFF, 0x0001, 0x0000]) << 16) for _ in range(256)]
    return [rng.getrandbits(32) for _ in range(256)]


def gradient_table():
    table = [0] * 256
    for b in range(17):
        for a in range(b + 1):
            norm = a * a + b * b
            low = round(4096 * 4 * a / norm) if norm else 0
            high = round(4096 * 4 * b / norm) if norm else 0
            table[b * (b + 1) // 2 + a] = (low & 0xFFFF) | ((high & 0xFFFF) << 16)
    return table


def tile_events(tile, start=False):
    out = []
    for index in range(1024):
        cx, cy = tile[index // 32][index % 32]
        flag = 1 if (start and index == 0) else 0
        out.append(event(EVENT_RECORD, (flag << 32) | ((cy & 0xFFFF) << 16) | (cx & 0xFFFF)))
    return out


def build(seed, measure_only=False):
    rng = random.Random(seed)
    events = []
    expected = []
    sequence = 0

    def run(tile, table, gain, gain_inverse, start, ready_random, measure=False):
        nonlocal sequence
        if start:
            sequence = 0
        events.append(event(EVENT_WAIT_IDLE))
        events.extend(event(EVENT_FILTER, (address << 32) | word) for address, word in enumerate(table))
        events.append(event(EVENT_GAIN, (gain_inverse << 4) | gain))
        events.append(event(EVENT_READY, int(ready_random)))
        if measure:
            events.append(event(EVENT_MEASURE))
        events.extend(tile_events(tile, start))
        expected.extend(records(tile_phase(tile, table, gain, gain_inverse), sequence))
        sequence = (sequence + 1) % 64

    def random_tile(full_scale=False):
        if full_scale:
            values = [-32768, -32767, 32767]
            return [[(rng.choice(values), rng.choice(values)) for _ in range(32)] for _ in range(32)]
        return [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(32)]
                for _ in range(32)]

    run(random_tile(), random_table(rng), 7, 5, True, False, measure=True)
    if measure_only:
        return events, expected
    run(random_tile(), random_table(rng), rng.randint(0, 15), rng.randint(0, 15), False, True)
    run(random_tile(True), random_table(rng, True), 12, 15, False, True)
    run(random_tile(True), random_table(rng), 0, 0, False, False)
    stripes = [[(0, 256 * (-1) ** x) for x in range(32)] for _ in range(32)]
    run(stripes, gradient_table(), 5, 5, False, True)

    # restart in mid-tile: the partial tile is discarded and numbering starts again
    partial = random_tile()
    events.append(event(EVENT_WAIT_IDLE))
    events.extend(tile_events(partial)[:517])
    run(random_tile(), random_table(rng), rng.randint(0, 15), rng.randint(0, 15), True, True)

    # a tile completed while another is processed is dropped but numbered
    first = random_tile()
    table = random_table(rng)
    events.append(event(EVENT_WAIT_IDLE))
    events.extend(event(EVENT_FILTER, (address << 32) | word) for address, word in enumerate(table))
    events.append(event(EVENT_GAIN, (3 << 4) | 9))
    events.append(event(EVENT_READY, 1))
    events.extend(tile_events(first))
    events.extend(tile_events(random_tile()))
    expected.extend(records(tile_phase(first, table, 9, 3), sequence))
    sequence = (sequence + 2) % 64
    run(random_tile(), table, 9, 3, False, False)
    events.append(event(EVENT_WAIT_IDLE))
    events.append(event(EVENT_OVERRUNS, 1))
    return events, expected


def check_stripes():
    stripes = [[(0, 256 * (-1) ** x) for x in range(32)] for _ in range(32)]
    phase = tile_phase(stripes, gradient_table(), 5, 5)
    return max(abs(value) for row in phase for value in row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--measure", action="store_true", help="one tile with phase_ready held high")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    events, expected = build(args.seed, args.measure)
    events.append(event(EVENT_WAIT_IDLE))
    events.append(event(EVENT_END, len(expected)))
    (args.out / "integrator_events.hex").write_text("".join(f"{e:016x}\n" for e in events))
    (args.out / "integrator_expected.hex").write_text("".join(f"{r:08x}\n" for r in expected))
    print(f"{len(events)} events, {len(expected)} phase records, stripes peak {check_stripes()}")


if __name__ == "__main__":
    main()
