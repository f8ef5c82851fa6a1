#!/usr/bin/env python3
"""Unit test vectors for the arithmetic units, computed by the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import nlu_model as model  # noqa: E402
from nlu_tables import RECIP_SEED, RSQRT_SEED  # noqa: E402

INT16_MIN = -32768
INT16_MAX = 32767


def hex_field(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << bits), (value, bits)
    return format(value & ((1 << bits) - 1), "x")


def write(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(hex_field(value, bits) for value, bits in row) + "\n")


def spread(rng, limit):
    """A magnitude up to limit, spread evenly over the bit lengths."""
    bits = rng.randint(0, limit.bit_length())
    return min(limit, rng.getrandbits(bits) if bits else 0)


def signed16(rng):
    value = spread(rng, 32768)
    return max(INT16_MIN, min(INT16_MAX, -value if rng.random() < 0.5 else value))


# GELU

def gelu_vectors(rng, count):
    configs = [model.Config()]
    for s_in in (1 / 4096, 1 / 1024, 1 / 256, 1 / 64, 1 / 16):
        for s_out in (1 / 64, 1 / 16, 1 / 4):
            configs.append(model.Config(**model.gelu_constants(s_in, s_out)))
    for shift in range(64):
        configs.append(model.Config(gelu_clip=rng.getrandbits(15), gelu_c=rng.getrandbits(16),
                                    gelu_one=rng.getrandbits(16),
                                    gelu_mult=spread(rng, 0xFFFF), gelu_shift=shift))
    for _ in range(16):
        configs.append(model.Config(gelu_clip=rng.choice([0, 1, 32767, rng.getrandbits(15)]),
                                    gelu_c=rng.choice([0, 0xFFFF, rng.getrandbits(16)]),
                                    gelu_one=rng.choice([0, 0xFFFF, rng.getrandbits(16)]),
                                    gelu_mult=rng.choice([0, 0xFFFF, rng.getrandbits(16)]),
                                    gelu_shift=rng.randint(0, 63)))

    rows = []
    for group, cfg in enumerate(configs):
        clip = cfg.gelu_clip
        corners = [INT16_MIN, INT16_MAX, 0, 1, -1, clip, -clip, min(clip + 1, INT16_MAX),
                   max(-clip - 1, INT16_MIN)]
        xs = corners + [signed16(rng) for _ in range(count)]
        for x in xs:
            rows.append([(group, 16), (cfg.gelu_clip, 15), (cfg.gelu_c, 16), (cfg.gelu_one, 16),
                         (cfg.gelu_mult, 16), (cfg.gelu_shift, 6), (x, 16),
                         (model.gelu_lane(x, cfg), 8)])
    return rows


# softmax exponential and probability

def exp_vectors(rng, count):
    groups = [(INT16_MAX, 0xFFFF), (INT16_MAX, 92), (0, 0), (INT16_MIN, 0xFFFF), (INT16_MAX, 1)]
    for s_in in (1 / 4096, 1 / 256, 1 / 32, 1 / 8):
        groups.append((signed16(rng), model.softmax_scale(s_in)))
    for _ in range(40):
        groups.append((signed16(rng), spread(rng, 0xFFFF)))

    rows = []
    for group, (row_max, scale) in enumerate(groups):
        xs = [row_max, INT16_MIN, row_max - 1 if row_max > INT16_MIN else row_max]
        xs += [max(INT16_MIN, row_max - spread(rng, 65535)) for _ in range(count)]
        for x in xs:
            rows.append([(group, 16), (row_max, 16), (scale, 16), (x, 16),
                         (model.exp_lane(x, row_max, scale), 16)])
    return rows


def prob_vectors(rng, count):
    groups = []
    for k in range(15, 26):
        groups.append((0xFFFF, k))
        groups.append((32768, k))
        total = rng.randint(1 << k, (1 << (k + 1)) - 1)
        groups.append((model.reciprocal(total >> (k - 15)), k))
        groups.append((rng.getrandbits(16), k))

    rows = []
    for group, (y, k) in enumerate(groups):
        es = [0, 1, 32768, 32767] + [spread(rng, 32768) for _ in range(count)]
        for e in es:
            rows.append([(group, 16), (y, 16), (k, 5), (e, 16), (model.prob_lane(e, y, k), 8)])
    return rows


# layer norm lane

def norm_vectors(rng, count):
    groups = []
    for shift in range(16):
        groups.append((signed16(rng), rng.randint(16384, 32768), rng.randint(0, 15), shift))
    for e in range(32):
        groups.append((signed16(rng), rng.randint(0, 32768), e, rng.randint(0, 15)))
    groups += [(INT16_MIN, 32768, 0, 0), (INT16_MAX, 32768, 0, 0), (0, 0, 0, 0),
               (INT16_MIN, 32768, 31, 15)]
    for _ in range(8):
        n = 8 * rng.randint(1, 128)
        xs = [signed16(rng) for _ in range(n)]
        cfg = model.Config(ln_len=n, ln_recip=round((1 << 24) / n), ln_shift=rng.randint(0, 15))
        mean, y, e = model.layernorm_scalars(sum(xs), sum(x * x for x in xs), cfg)
        groups.append((mean, y, e, cfg.ln_shift))

    rows = []
    for group, (mean, y, e, shift) in enumerate(groups):
        beats = [(INT16_MIN, -128, -128), (INT16_MAX, 127, 127), (mean, 1, 0), (INT16_MAX, -128, 127)]
        beats += [(signed16(rng), rng.randint(-128, 127), rng.randint(-128, 127))
                  for _ in range(count)]
        for x, gamma, beta in beats:
            rows.append([(group, 16), (mean, 16), (y, 16), (e, 5), (shift, 4), (x, 16),
                         (gamma, 8), (beta, 8), (model.norm_lane(x, mean, y, e, gamma, beta, shift), 8)])
    return rows


# scalar unit

def recip_request(total):
    k, mantissa = model.normalize_sum(total)
    return [(0, 1), (total, 26), (0, 27), (0, 41), (0, 11), (0, 24),
            (model.reciprocal(mantissa), 16), (k, 5), (0, 16), (0, 16), (0, 5)]


def layernorm_request(s1, s2, n, recip):
    cfg = model.Config(ln_len=n, ln_recip=recip)
    mean, y, e = model.layernorm_scalars(s1, s2, cfg)
    return [(1, 1), (0, 26), (s1, 27), (s2, 41), (n, 11), (recip, 24),
            (0, 16), (0, 5), (mean, 16), (y, 16), (e, 5)]


def row_request(xs, recip=None):
    n = len(xs)
    if recip is None:
        recip = round((1 << 24) / n)
    return layernorm_request(sum(xs), sum(x * x for x in xs), n, recip)


def scalar_vectors(rng, count):
    requests = []

    # reciprocal range ends, every seed index, random sums
    for total in (32768, 32769, 65535, 65536, (1 << 25) - 1, 1 << 25, (1 << 26) - 1):
        requests.append(recip_request(total))
    for index in range(64):
        k = rng.randint(15, 25)
        mantissa = 32768 | (index << 9) | rng.getrandbits(9)
        total = (mantissa << (k - 15)) | rng.getrandbits(k - 15)
        requests.append(recip_request(total))
    for _ in range(count):
        requests.append(recip_request(rng.randint(32768, (1 << 26) - 1)))

    # rows with zero variance, extreme rows, every inverse root seed index
    requests.append(row_request([5] * 64))
    requests.append(row_request([INT16_MIN] * 1024))
    requests.append(row_request([INT16_MAX] * 1024))
    requests.append(row_request([INT16_MAX, INT16_MIN] * 512))
    requests.append(row_request([INT16_MAX] * 8))
    requests.append(row_request([0] * 1024))
    for index in range(48):
        for _ in range(2):
            e = rng.randint(0, 12)
            mantissa = ((index + 16) << 10) | rng.getrandbits(10)
            var_q = (mantissa << (2 * e)) >> 14
            s2 = min(4 * var_q + rng.getrandbits(2), (1 << 41) - 1)
            requests.append(layernorm_request(0, s2, 1024, 1 << 14))
    for _ in range(count):
        n = 8 * rng.randint(1, 128)
        width = rng.randint(0, 16)
        offset = signed16(rng)
        xs = [max(INT16_MIN, min(INT16_MAX, offset + rng.randint(-(1 << width), 1 << width)))
              for _ in range(n)]
        requests.append(row_request(xs))

    # any sums that a row of the programmed length can give, any reciprocal
    for _ in range(count):
        n = rng.randint(1, 2047)
        s1 = rng.randint(-min(n * 32768, 1 << 26), min(n * 32767, (1 << 26) - 1))
        low = -(-s1 * s1 // n)
        high = min((1 << 41) - 1, n * (1 << 30))
        s2 = rng.randint(low, max(low, high)) if rng.random() < 0.5 else low + spread(rng, 1 << 20)
        s2 = min(s2, (1 << 41) - 1)
        if n * s2 < s1 * s1:
            continue
        recip = rng.choice([min(round((1 << 24) / n), (1 << 24) - 1), rng.getrandbits(24), (1 << 24) - 1])
        requests.append(layernorm_request(s1, s2, n, recip))

    rng.shuffle(requests)
    return requests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200, help="random vectors per group")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    rng = random.Random(args.seed)
    write(os.path.join(args.output, "gelu.vec"), gelu_vectors(rng, args.count))
    write(os.path.join(args.output, "exp.vec"), exp_vectors(rng, args.count))
    write(os.path.join(args.output, "prob.vec"), prob_vectors(rng, args.count))
    write(os.path.join(args.output, "norm.vec"), norm_vectors(rng, args.count))
    write(os.path.join(args.output, "scalar.vec"), scalar_vectors(rng, 10 * args.count))


if __name__ == "__main__":
    main()
