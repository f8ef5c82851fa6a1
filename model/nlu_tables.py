"""Constants and Newton seed tables of Merlin-NLU.

Both the reference model and the RTL package take their values from here,
so the two can never disagree.
"""

EXP_FRAC_BITS = 12
EXP_ONE = 1 << 15

RECIP_SEED_BITS = 6
RSQRT_SEED_BITS = 6


def rhu(value, shift):
    """Shift right by `shift` bits, rounding half up."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def exp2_poly(c1, c2, f):
    a = rhu(c2 * f, EXP_FRAC_BITS)
    b = c1 + a
    c = rhu(b * f, EXP_FRAC_BITS)
    return EXP_ONE + c


def exp_coefficients():
    """Second-order fit of 2**-F on [0, 1), pinned to 1 at F = 0 and 1/2 at F = 1.

    We search the integer C1 that gives the smallest worst-case error of the
    integer evaluation itself, rounding included.
    """
    best = None
    for c1 in range(-23000, -21000):
        c2 = -(EXP_ONE // 2) - c1
        worst = 0
        for f in range(0, 1 << EXP_FRAC_BITS, 7):
            exact = EXP_ONE * 2.0 ** (-f / (1 << EXP_FRAC_BITS))
            worst = max(worst, abs(exp2_poly(c1, c2, f) - exact))
        if best is None or worst < best[0]:
            best = (worst, c1, c2)
    return best[1], best[2]


def recip_seed():
    """1/m in Q0.16 at the centre of each of 64 intervals of m in [1, 2)."""
    size = 1 << RECIP_SEED_BITS
    return [round(65536 / (1 + (i + 0.5) / size)) for i in range(size)]


def rsqrt_seed():
    """1/sqrt(m) in Q1.15 at the centre of each of 48 intervals of m in [1, 4)."""
    return [round(32768 / ((i + 16.5) / 16) ** 0.5) for i in range(48)]


EXP_C1, EXP_C2 = exp_coefficients()
RECIP_SEED = recip_seed()
RSQRT_SEED = rsqrt_seed()
