"""Arithmetic of the transform engine for the unit testbench, written from the specification."""

import math

TABLE = [math.floor(32767 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(256)] + [32767]


def bitrev(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)


def clamp(value, limit):
    return max(-limit, min(limit, value))


def sat16(value):
    return max(-32768, min(32767, value))


def twiddle(phase):
    quadrant = (phase >> 14) & 3
    index = (phase >> 6) & 0xFF
    fraction = phase & 0x3F
    coarse = [
        (TABLE[256 - index], TABLE[index]),
        (-TABLE[index], TABLE[256 - index]),
        (-TABLE[256 - index], -TABLE[index]),
        (TABLE[index], -TABLE[256 - index]),
    ]
    c0, s0 = coarse[quadrant]
    d = fraction * 1609
    c = clamp(c0 - ((s0 * d + (1 << 23)) >> 24), 32767)
    s = clamp(s0 + ((c0 * d + (1 << 23)) >> 24), 32767)
    return c, s


def butterfly(a, b, phase):
    c, s = twiddle(phase & 0xFFFF)
    tr = (b[0] * c + b[1] * s + (1 << 14)) >> 15
    ti = (b[1] * c - b[0] * s + (1 << 14)) >> 15
    top = (sat16((a[0] + tr + 1) >> 1), sat16((a[1] + ti + 1) >> 1))
    bottom = (sat16((a[0] - tr + 1) >> 1), sat16((a[1] - ti + 1) >> 1))
    return top, bottom


def transform(values, phase_of):
    """Radix-2 decimation in time on bit-reversed input."""
    size = len(values)
    for stage in range(size.bit_length() - 1):
        span = 1 << stage
        for position in range(size):
            if position & span:
                continue
            k = position & (span - 1)
            values[position], values[position + span] = butterfly(values[position], values[position + span], phase_of(stage, k))
    return values


def burst_beams(echoes, geo_step):
    """echoes[e][n] = (I, Q) of sample n. Returns beams[m][b] for bin m and beam b."""
    ranged = []
    for samples in echoes:
        values = [samples[bitrev(position, 7)] for position in range(128)]
        ranged.append(transform(values, lambda stage, k: k << (15 - stage)))
    beams = []
    for m in range(128):
        column = [ranged[bitrev(position, 6)][m] for position in range(64)]
        beams.append(transform(column, lambda stage, k: (k << (15 - stage)) + (geo_step << (5 - stage))))
    return beams


def pack(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def expected_outputs(echoes, geo_step):
    """Map (beam b, bin m) to the 128-bit dop_data word, for b < 32 and m < 64."""
    beams = burst_beams(echoes, geo_step)
    result = {}
    for b in range(32):
        for m in range(64):
            parts = [beams[m][b], beams[m + 64][b], beams[m][b + 32], beams[m + 64][b + 32]]
            word = 0
            for number, part in enumerate(parts):
                word |= pack(part) << (32 * number)
            result[(b, m)] = word
    return result
