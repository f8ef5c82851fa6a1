Merlin-NLU specification
========================

Merlin-NLU is the integer nonlinear unit that sits beside each matrix engine
of the INT8 transformer accelerator. It takes rows of INT16 values, eight a
beat, and returns INT8 results of softmax, layer norm or GELU. It is hardened
once as an ASAP7 macro at 1.0 GHz and placed four times in a column, one
beside each engine. The ports, registers and protocols are in the interface
document (Merlin-NLU interface). This document gives the arithmetic, the
schedule, the clocking and the floorplan.

Arithmetic
----------

Every function works on integers, and the reference model
(``model/nlu_model.py``) defines every result bit. Two operations recur:

* ``rhu(v, k)`` shifts v right by k bits and rounds half up, that is
  ``(v + 2^(k-1)) >> k`` with an arithmetic shift, and is v for k = 0;
* ``sat(v, lo, hi)`` saturates v to the range lo to hi.

Every right shift that drops bits rounds half up, except the three steps
below that are called truncations. The constants and the Newton seed tables
come from ``model/nlu_tables.py``, and ``model/gen_tables.py`` writes the
same values into the RTL package ``nlu_tables_pkg``.

Softmax
~~~~~~~

Softmax works in base 2. With x the INT16 input and s the input scale,
exp(s x - s max) = 2^-(u), where u = (max - x) s log2(e). ``SM_SCALE`` holds
s log2(e) as Q0.16.

During arrival the running maximum ``max`` of the row is kept. Pass one then
forms, for every element:

#. ``d = max - x`` (0 to 65,535) and ``t = d * SM_SCALE`` (32 bits);
#. the integer part ``z = t >> 16`` and the 12-bit fraction
   ``f = (t >> 4) & 0xFFF``, a truncation;
#. the second-order polynomial of 2^-F, F = f / 4096, in Q1.15, by Horner's
   rule: ``a = rhu(C2 * f, 12)``, ``b = C1 + a``, ``c = rhu(b * f, 12)``,
   ``P = 32768 + c``, with C1 = -22,024 and C2 = 5,640;
#. ``e = rhu(P, z)`` for z below 16, else 0. This is the UINT16 exponential,
   32,768 at the maximum.

The constants fit 2^-F with P(0) = 1 and P(1) = 1/2 exactly, so the
exponential is continuous where z steps. Its worst error is 63 LSB of
32,768 (0.19%).

The sum of the exponentials ``E`` lies between 32,768 and 2^25 (26 bits). The
reciprocal is formed on its mantissa:

#. k is the position of E's leading one (15 to 25), and
   ``M = E >> (k - 15)`` (a truncation), so m = M / 2^15 lies in [1, 2);
#. the seed ``y`` is ``RECIP_SEED[(M >> 9) & 63]``, 1/m at the centre of
   each of 64 intervals, Q0.16;
#. two Newton steps, each ``q = rhu(2^32 - M * y, 16)`` and
   ``y = min(rhu(y * q, 15), 65535)``.

The result is within 1.4 LSB of 2^31 / M over every M from 32,768 to
65,535. Pass two gives each
probability as ``p = sat(rhu(e * y, k + 8), 0, 255)``, a UINT8 in units of
1/256. A row with one dominant element gives 256, which saturates to 255.

Layer norm
~~~~~~~~~~

During arrival the block keeps ``S1``, the sum of x (27 bits, signed), and
``S2``, the sum of x squared (41 bits). With n = ``LN_LEN`` and r =
``LN_RECIP`` (round(2^24 / n)), the scalar unit forms:

#. ``mean = sat(rhu(S1 * r, 24), -32768, 32767)``;
#. ``V = n * S2 - S1 * S1``, exactly, in 52 bits. V is never negative,
   also for a row closed early, because it then holds fewer than n
   elements;
#. ``var_q = rhu(rhu(V * r, 24) * r, 16)``, the variance in Q.8;
   a zero ``var_q`` is taken as 1, so the inverse root of a constant row is
   defined;
#. the exponent ``e = floor(log2(var_q) / 2)`` and the mantissa
   ``MV = var_q`` shifted to Q2.14 (left by 14 - 2e, or right by 2e - 14 as
   a truncation), so MV / 2^14 lies in [1, 4);
#. the seed ``y = RSQRT_SEED[(MV >> 10) - 16]``, 1/sqrt(m) at the centre of
   each of 48 intervals, Q1.15;
#. two Newton steps, each ``s = rhu(y * y, 15)``, ``t = rhu(MV * s, 14)``,
   ``y = min(rhu(y * (98304 - t), 16), 32768)``.

The inverse standard deviation is then y / 2^15 times 2^(4 - e). The output
pass gives, for element i of the row with gamma g_i and beta b_i:

#. ``xn = sat(rhu((x - mean) * y, 3 + e), -32768, 32767)``, the normalized
   value in Q7.8;
#. ``out = sat(rhu(xn * g_i, LN_SHIFT) + b_i, -128, 127)``.

Software folds the output scale into gamma, beta and ``LN_SHIFT``. For
example gamma 64 and ``LN_SHIFT`` 8 give 64 output LSB per standard
deviation.

GELU
~~~~

GELU(x) = x (1 + erf(x / sqrt 2)) / 2 uses the second-order integer form of
the error function, sgn(x) (1 - 0.2888 (min(|x'|, 1.769) - 1.769)^2), scaled
into the registers. For each element:

#. ``a = min(|x|, GELU_CLIP)`` and ``d = GELU_CLIP - a`` (15 bits);
#. ``sq = rhu(d * d, 15)``;
#. ``L = GELU_C - sq``, negated when x is negative;
#. ``g = L + GELU_ONE`` (19 bits, signed);
#. ``out = sat(rhu(x * g * GELU_MULT, GELU_SHIFT), -128, 127)``.

The model's ``gelu_constants()`` gives the register values for an input
and output scale. For an input scale of 2^-12 and an output scale of 2^-4
they are 10,247, 3,546, 3,546, 37,854 and 36, and the result is within 0.8
LSB of the exact GELU.
