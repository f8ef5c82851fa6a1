"""Bit-exact reference model of Merlin-NLU.

Every function works on Python integers. Right shifts that drop bits round
half up (rhu) unless the specification calls the step a truncation.
"""

from dataclasses import dataclass, field

from nlu_tables import (EXP_C1, EXP_C2, EXP_FRAC_BITS, RECIP_SEED, RSQRT_SEED,
                        exp2_poly, rhu)

MODE_SOFTMAX = 0
MODE_LAYERNORM = 1
MODE_GELU = 2
MODE_RESERVED = 3

BEAT = 8
MAX_ROW = 1024
NEWTON_STEPS = 2


def sat(value, low, high):
    return max(low, min(high, value))


@dataclass
class Config:
    sm_len: int = 1024
    sm_scale: int = 92
    ln_len: int = 1024
    ln_recip: int = 1 << 14
    ln_shift: int = 8
    gelu_len: int = 1024
    gelu_clip: int = 10247
    gelu_c: int = 3546
    gelu_one: int = 3546
    gelu_mult: int = 37854
    gelu_shift: int = 36
    gamma: list = field(default_factory=lambda: [64] * MAX_ROW)
    beta: list = field(default_factory=lambda: [0] * MAX_ROW)


# softmax

def exp_lane(x, row_max, sm_scale):
    """One UINT16 exponential, exp(x - max) in Q1.15 of the base-2 form."""
    d = row_max - x
    t = d * sm_scale
    z = t >> 16
    f = (t >> (16 - EXP_FRAC_BITS)) & ((1 << EXP_FRAC_BITS) - 1)
    p = exp2_poly(EXP_C1, EXP_C2, f)
    if z >= 16:
        return 0
    return rhu(p, z)


def normalize_sum(total):
    """Leading-one position k and the 16-bit mantissa M = total >> (k - 15)."""
    k = total.bit_length() - 1
    assert 15 <= k <= 25
    return k, total >> (k - 15)


def reciprocal(mantissa):
    """Newton reciprocal of m = M / 2**15 in [1, 2), as Q0.16 in (0.5, 1)."""
    y = RECIP_SEED[(mantissa >> 9) & 63]
    for _ in range(NEWTON_STEPS):
        p = mantissa * y
        q = rhu((1 << 32) - p, 16)
        y = min(rhu(y * q, 15), 0xFFFF)
    return y


def prob_lane(e, y, k):
    return sat(rhu(e * y, k + 8), 0, 255)


def softmax_row(xs, cfg):
    row_max = max(xs)
    es = [exp_lane(x, row_max, cfg.sm_scale) for x in xs]
    k, m = normalize_sum(sum(es))
    y = reciprocal(m)
    return [prob_lane(e, y, k) for e in es]


# layer norm

def layernorm_scalars(s1, s2, cfg):
    """Mean (INT16) and the inverse root as mantissa Y (Q1.15) and exponent e."""
    n = cfg.ln_len
    r = cfg.ln_recip
    mean = sat(rhu(s1 * r, 24), -32768, 32767)
    v = n * s2 - s1 * s1
    assert v >= 0
    var_n = rhu(v * r, 24)
    var_q = rhu(var_n * r, 16)
    if var_q == 0:
        var_q = 1
    e = (var_q.bit_length() - 1) >> 1
    if 2 * e <= 14:
        mv = var_q << (14 - 2 * e)
    else:
        mv = var_q >> (2 * e - 14)
    y = RSQRT_SEED[(mv >> 10) - 16]
    for _ in range(NEWTON_STEPS):
        s = rhu(y * y, 15)
        t = rhu(mv * s, 14)
        u = 3 * 32768 - t
        y = min(rhu(y * u, 16), 32768)
    return mean, y, e


def norm_lane(x, mean, y, e, gamma, beta, ln_shift):
    xn = sat(rhu((x - mean) * y, 3 + e), -32768, 32767)
    return sat(rhu(xn * gamma, ln_shift) + beta, -128, 127)


def layernorm_row(xs, cfg):
    s1 = sum(xs)
    s2 = sum(x * x for x in xs)
    mean, y, e = layernorm_scalars(s1, s2, cfg)
    return [norm_lane(x, mean, y, e, cfg.gamma[i], cfg.beta[i], cfg.ln_shift)
            for i, x in enumerate(xs)]


# GELU

def gelu_lane(x, cfg):
    a = min(abs(x), cfg.gelu_clip)
    d = cfg.gelu_clip - a
    sq = rhu(d * d, 15)
    erf = cfg.gelu_c - sq
    if x < 0:
        erf = -erf
    g = erf + cfg.gelu_one
    q = x * g * cfg.gelu_mult
    return sat(rhu(q, cfg.gelu_shift), -128, 127)


# stream framing

def row_length(mode, cfg):
    return {MODE_SOFTMAX: cfg.sm_len, MODE_LAYERNORM: cfg.ln_len,
            MODE_GELU: cfg.gelu_len}.get(mode, MAX_ROW)


def frame(beats, cfg):
    """Split (mode, last, [8 x INT16]) beats into rows as the input port does.

    A row takes its mode from its first beat and closes at in_last or at its
    programmed length. Returns a list of (mode, elements, length_error).
    """
    rows = []
    current = None
    for mode, last, lanes in beats:
        if current is None:
            current = [mode, [], False]
        current[1].extend(lanes)
        full = len(current[1]) >= row_length(current[0], cfg)
        if last or full:
            if current[0] != MODE_RESERVED and last != full:
                current[2] = True
            rows.append(tuple(current))
            current = None
    return rows, current


def run_rows(rows, cfg):
    """Expected output beats (last, [8 x INT8]) of framed rows, in order."""
    out = []
    for mode, xs, _ in rows:
        if mode == MODE_SOFTMAX:
            ys = softmax_row(xs, cfg)
        elif mode == MODE_LAYERNORM:
            ys = layernorm_row(xs, cfg)
        elif mode == MODE_GELU:
            ys = [gelu_lane(x, cfg) for x in xs]
        else:
            continue
        for b in range(0, len(ys), BEAT):
            out.append((b + BEAT >= len(ys), ys[b:b + BEAT]))
    return out


# programming helpers for tests and software

def gelu_constants(s_in, s_out):
    """Register values for an input scale s_in and an output scale s_out.

    erf(x / sqrt 2) is taken as sgn(x) (1 - 0.2888 (min(|x'|, 1.769) - 1.769)**2)
    with x' = x / sqrt 2, the integer form of the second-order fit.
    """
    import math
    s_half = s_in / math.sqrt(2)
    clip = min(int(1.769 / s_half), 32767)
    sigma = 0.2888 * s_half * s_half * 32768
    c = min(int(round(1 / sigma)), 0xFFFF)
    ratio = s_in * 0.5 * sigma / s_out
    shift = 0
    while ratio * 2 ** (shift + 1) < 0xFFFF and shift < 63:
        shift += 1
    return dict(gelu_clip=clip, gelu_c=c, gelu_one=c,
                gelu_mult=int(round(ratio * 2 ** shift)), gelu_shift=shift)


def softmax_scale(s_in):
    """SM_SCALE for an input scale s_in: log2(e) s_in in Q0.16."""
    import math
    return min(int(round(s_in * math.log2(math.e) * 65536)), 0xFFFF)
