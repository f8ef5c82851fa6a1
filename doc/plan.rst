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
the error function, ``sgn(x) (1 - 0.2888 (min(|x'|, 1.769) - 1.769)^2)``
with ``x' = x / sqrt(2)``, scaled into the registers. For each element:

#. ``a = min(|x|, GELU_CLIP)`` and ``d = GELU_CLIP - a`` (15 bits);
#. ``sq = rhu(d * d, 15)``;
#. ``L = GELU_C - sq``, negated when x is negative;
#. ``g = L + GELU_ONE`` (19 bits, signed);
#. ``out = sat(rhu(x * g * GELU_MULT, GELU_SHIFT), -128, 127)``.

The model's ``gelu_constants()`` gives the register values for an input
and output scale. For an input scale of 2^-12 and an output scale of 2^-4
they are 10,247, 3,546, 3,546, 37,854 and 36, and the result is within 0.8
LSB of the exact GELU.

Units
-----

Each unit is one module, in one file under ``rtl/``. Lane units are
instantiated once per lane. ``LANES`` is 4, set from the first synthesis:
79,276 cells at 8 lanes against 47,656 at 4, with the plan's estimate at
52,000 (run 001 in ``runs/``). At 4 lanes the input port splits each
128-bit beat into two halves, lanes 0 to 3 and then lanes 4 to 7, which the
lane units take in consecutive cycles. The memories keep the 8-lane map, so
each half goes to its own macro of a pair at the beat's address.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Input port
     - ``nlu_in_port``
     - clk
     - Skid register, row framing and mode capture, beat split at 4 lanes
   * - Row statistics
     - ``nlu_row_stats``
     - clk
     - Running max, sum and sum of squares while a row arrives
   * - Exponential sum
     - ``nlu_exp_sum``
     - clk
     - Sum of the exponentials in pass one, apart from the arrival trees
   * - Reduction trees
     - ``nlu_max_tree``, ``nlu_add_tree``
     - clk
     - Pipelined max and add trees, set by width and leaf count
   * - Input row buffers
     - ``nlu_row_buffer`` (two)
     - clk
     - Ping-pong row storage in two macros each
   * - Exponential lanes
     - ``nlu_exp_lane``
     - clk
     - Pass one, from x minus max to the UINT16 exponential
   * - Exponential buffer
     - ``nlu_exp_buffer``
     - clk
     - The exponentials of one row, in two macros
   * - Scalar unit
     - ``nlu_scalar``
     - clk
     - Mean, variance, reciprocal and inverse root, in request order
   * - Probability lanes
     - ``nlu_prob_lane``
     - clk
     - Pass two, exponential times reciprocal to UINT8
   * - Norm lanes
     - ``nlu_norm_lane``
     - clk
     - Normalized value times gamma plus beta to INT8
   * - GELU lanes
     - ``nlu_gelu_lane``
     - clk
     - Streaming polynomial, one beat a cycle
   * - Gamma and beta
     - ``nlu_gamma_beta``
     - hclk write, clk read
     - One macro each, eight INT8 values a word
   * - Sequencer
     - ``nlu_sequencer``
     - clk
     - Row descriptors, pass scheduling, scalar requests, output order
   * - Output port
     - ``nlu_out_port``
     - clk
     - Result select, output FIFO and credits, skid register
   * - AHB slave
     - ``nlu_ahb_regs``
     - hclk
     - Registers, gamma and beta writes, error responses
   * - Configuration crossing
     - ``nlu_config_sync``
     - both
     - Held set, commit and load handshakes, status and errors back to hclk
   * - Wrappers
     - ``nlu_sram_1r1w``, ``nlu_clock_gate``, ``nlu_sync``,
       ``nlu_reset_sync``
     -
     - The only modules that name kit cells or macros

All eight memories are the kit's ``fakeregfile_128x64``, which holds 128
words of 64 bits and has one read port (``rclk``), one write port (``wclk``)
and a bit write mask. It measures 8.36 by 33.6 um and has all its pins on
the west edge, on M4. The kit gives it a typical Liberty view only, so its
timing carries a 10% derate and figures that depend on it are estimates. The
kit's simulation model has the wrong ports, so we simulate with a model
written from the Liberty view.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Write clock
     - Read clock
     - Word
   * - Input row buffer A
     - 2
     - clk
     - clk
     - lanes 0 to 3 or 4 to 7 of one beat, INT16
   * - Input row buffer B
     - 2
     - clk
     - clk
     - same as A
   * - Exponential buffer
     - 2
     - clk
     - clk
     - lanes 0 to 3 or 4 to 7 of one beat, UINT16
   * - Gamma
     - 1
     - hclk
     - clk
     - eight INT8 values of one beat
   * - Beta
     - 1
     - hclk
     - clk
     - eight INT8 values of one beat

Each macro clock runs only on a cycle where the macro acts. The wrapper
registers the write request, and that registered request drives the macro's
write enable and opens a clock gate on its write clock, so in functional
operation ``wclk`` gives the macro one rising edge for each write and none
on any other cycle. The read side does the same with the registered read
request on ``rclk``, and the read data stays on the macro's outputs until
the next read. The registered requests take no reset, so a request taken
just before a reset still reaches its macro on the first edge in reset, and
at power-up a macro may take a write or two at random before the core reset
ends. Neither is seen at the ports, because a row buffer is written before
it is read and gamma and beta are undefined until the software writes them.
In scan shift ``scan_en`` opens both gates, so the macros are clocked on
every shift cycle.

A wrapper has five request gates: the write gate of the address and data
registers, the address gate of the read address register, the capture gate
of the read data register, and the two macro clock gates
(``u_write_gate_macro`` on ``wclk`` and ``u_address_gate_macro`` on
``rclk``, the edge at which the macro takes the read address). Their
enables follow the requests, and unlike the pipeline gates they are not
forced open in reset. The model charges 1.345 pJ for each edge, rising or
falling, at a clock pin, so an ungated pair of clocks on ``clk`` costs 5.4
mW a macro, and 3.8 mW for gamma and beta, whose ``wclk`` is ``hclk`` (run
015 record).

Macro inputs come from flops, and macro outputs are registered before they
are used. Multipliers of 16 by 16 bits or wider take two pipeline stages.
The running max, the sum and the sum of squares are single-cycle loops, so
their lane trees are pipelined ahead of the accumulator and only one compare
or one add stays inside the loop. The broadcast values (row max, reciprocal,
mean and inverse root) are registered again in each lane next to the
multipliers that use them, and synthesis keeps these copies.

Schedule and throughput
-----------------------

The counts below are ``clk`` cycles for rows of 1,024 elements (128 beats)
at 8 lanes, sent back to back with ``out_ready`` high.

.. list-table::
   :header-rows: 1

   * - Function
     - Row time
     - Planned
     - Limit
   * - Softmax
     - 128 + L1 + R + 128 + T, with L1 + R + T at most 30
     - 286 or less
     - 300
   * - Layer norm
     - 128 + S/2 plus turnaround, with S at most 48
     - about 152
     - 160
   * - GELU
     - one beat a cycle
     - 128
     - 128
   * - GELU latency
     - input register 1, lane 9, output register 1
     - 11
     - 12

Softmax schedule
~~~~~~~~~~~~~~~~

A softmax row is written into a free row buffer as it arrives, while the row
statistics keep its running max. Pass one reads the buffer, forms the
exponentials, writes them into the exponential buffer and sums them. The
scalar unit then forms the reciprocal, and pass two reads the exponential
buffer and sends the probabilities. The row buffer is free once pass one has
read it, but there is only one exponential buffer, so pass one of the next
row must wait until pass two has finished reading. One row therefore takes
128 + L1 + R + 128 + T cycles in steady state. L1 is the depth of pass one
from the first buffer read to the last add into the sum, R is the latency of
the reciprocal and T is the turnaround before the next pass one. We budget
L1 + R + T at 30 cycles, which gives 286 against the 300 allowed. The next
row arrives in the other buffer meanwhile, and its 128 cycles of arrival are
well inside the row time.

Layer-norm schedule
~~~~~~~~~~~~~~~~~~~

A layer-norm row is written into a free row buffer while the row statistics
form its sum and sum of squares. The scalar unit needs S cycles after the
last beat for the mean, the variance and the inverse root. The output pass
then reads the row buffer together with gamma and beta. Each buffer goes
through arrival (128), the scalars (S) and the output pass (128) before it
takes a new row, so the two buffers finish two rows in 256 + S cycles. That
is 128 + S/2 a row, and with S at most 48 it comes to 152. The remaining 8
cycles of the 160 allowed cover the turnaround, which includes the pause of
one or two cycles that the input port takes at each buffered row.

The scalar unit serves requests in order. A softmax reciprocal and a
layer-norm root requested together delay one another, which the limits allow
because they are set for each function in steady state.

Output passes run one at a time, in the order the rows arrived. The norm
lanes are three stages deeper than the probability lanes, so a softmax pass
two that follows a layer-norm output pass starts three cycles after that
pass's last read. Otherwise its first beats would reach the output FIFO
before the last beats of the layer-norm row.

At 4 lanes, the setting of the frozen RTL, the testbench's workload run
measures 537 cycles a softmax row and 273 a layer-norm row (run 006). A copy
of the top set to 8 lanes gave 281 and 145 in the same run of the bench, as
the verification plan records under Results.

GELU latency
~~~~~~~~~~~~

GELU rows have no buffer and stream at one beat a cycle. The latency is
counted from the edge that takes a beat at the input port to the edge that
takes its result at the output port, and with ``out_ready`` high it is 11
cycles: the input register (1), the nine lane stages and the output register
(1). The lane stages are the clip and the distance (1), the squarer (2), the
erf term with its sign plus one (1), the multiply by x (2), the multiply by
``GELU_MULT`` (2), and the rounding and saturation (1). With ``out_ready``
high the output FIFO is empty, and a result goes from its lane's last stage
straight into the output register.

Output credits
~~~~~~~~~~~~~~

The pipelines behind the memories and the GELU lanes do not stall. The
output FIFO has 16 entries and the output port keeps a count of free
credits, which starts at 16. A beat enters one of these pipelines only when
a credit is free and takes that credit with it. This holds for the reads of
pass two and of the layer-norm output pass and for a GELU beat at the input
port. The credit comes back when the beat leaves the FIFO. A beat inside a
pipeline therefore always has a FIFO entry, so the stages advance each cycle
whatever ``out_ready`` does, and a read already issued to a macro is always
caught by the register behind it. Backpressure acts only where beats enter.
These pipelines hold at most ten beats (the GELU path from the input
register through its nine lane stages), and with ``out_ready`` high a credit
comes back about 11 cycles after it was taken. Sixteen entries therefore
keep one beat a cycle flowing.

GELU beats taken at the input and not yet accepted at the output are limited
to 12. Without this limit one output stall would raise the GELU latency for
the rest of a continuous stream. For example, after a stall of 20 cycles the
input would have gone on taking beats until the credits ran out, and once
``out_ready`` came back the FIFO would drain at one beat a cycle while the
input filled it at the same rate. Each later beat would then wait behind a
full FIFO. With the limit, a beat is taken only when at most 11 others are
ahead of it, and these leave at one a cycle, so it leaves at most 12 cycles
after it was taken. GELU beats take credits as well, but the limit of 12
binds first, because a GELU row enters only when no buffered row has a beat
left to send.

At 4 lanes a beat takes two cycles, so every row figure doubles (softmax
572, layer norm about 304 and GELU 256). With ``LANES`` at 4 these are the
figures that apply, against 600, 320 and 256. The locked goals state the
8-lane figures, so they stand open against the restated ones.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift
     - Logic
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - the rest of the block
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - 100 MHz
     - AHB slave, shadow and held sets, ``CTRL``, ``ERROR``, ``STATUS``,
       the write side of gamma and beta, the fabric half of the crossing

Resets
~~~~~~

Each reset passes through a plain two-flop synchronizer in its domain
(``nlu_reset_sync``), for assertion and release alike, and the flops take
the synchronized reset synchronously. No ASAP7 scan flop has an asynchronous
reset, so no flop in the block is asynchronous. Assertion is synchronized as
well as release because an asynchronous assertion would reach clock-gate
enables and synchronous flops at any point of the cycle. That can give a
runt pulse on a gated clock, a gamma word written half old and half new, or
a metastable ``in_ready``. In scan test ``test_mode`` takes the reset pins
past the synchronizers.

A fabric reset alone holds each AHB transfer addressed to the slave in its
data phase, and one flop outside the reset (``held_reg``) keeps it, so that
it ends with ERROR after the release. IDLE cycles still get a zero-wait
OKAY, and the bus master is assumed to keep running. The slave also reads the core reset through a
synchronizer of its own on ``hclk``. While both resets are seen it answers
as a default slave, which ends a held transfer with ERROR at once and
clears ``held_reg``. At power-up, after scan test and with any reset of
the bus master, both resets are asserted together, so every bus flop has a
known value even when ``ahb_hready`` is tied to ``ahb_hreadyout``
(Merlin-NLU interface, section Resets).

A synchronous reset needs clock edges, so the pipeline clock gates are
forced open while their domain is in reset. The gates inside the memory
wrappers are not forced and follow the wrappers' requests. Every valid bit
of a pipeline takes the reset itself, so a pipeline holds no beat after the
first edge at which its logic is in reset. The minimum length of a reset
follows from the cycles between the pin falling and the last flop taking
the reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Two-flop synchronizer
     - 2
   * - Clock-gate latch, forced open by the reset
     - 1
   * - Deepest reset path, a register that follows a reset flop (such as a
       memory wrapper's write enable)
     - 2
   * - Margin
     - 3
   * - Minimum length, with the clock running
     - 8

A memory wrapper's capture gate opens on the edge after the macro's read
edge, two edges after the read request is taken, and is not forced open.
Its enable settles within the margin, and no
beat leaves a memory wrapper during a reset in any case. So ``rst_n`` must
stay low for 8 ns and ``hrst_n`` for 20 ns.

A fabric reset alone also drops a commit request that the core may not yet
have applied, and the core can still apply it up to the second rising
``clk`` edge after the drop, or the third if the first synchronizer stage
goes metastable. Software can commit again, and change the held set, a few
``hclk`` cycles after the release. Where ``clk`` is the slower clock,
``hrst_n`` must therefore last at least 3 ``clk`` cycles, and we ask for 8,
as for the core's own reset.

In scan test the pins bypass the synchronizers, and the gate latches open
in the low phase before the first reset edge, so only the deepest reset
path is left: 2 edges. What each reset clears alone and together is given
in the interface document (Merlin-NLU interface, section Resets).

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The configuration crosses from ``hclk`` to ``clk`` by a four-phase request
and acknowledge, each through a two-flop synchronizer. The held set (146
bits) is a qualified bus. It is loaded before the request rises and does not
change until the acknowledge has come back, and the core samples it only
after it has seen the synchronized request, so its bits need no
synchronizers. Its paths are bounded to one ``clk`` period by
``set_max_delay``, which leaves the two synchronizer cycles as margin.
``hrst_n`` does not clear the held set, so a fabric reset during a commit
leaves the core with the old set or the new one.

A pending commit closes the input at the next row boundary. The core applies
the held set once every accepted row has left, then reopens the input. A
core reset reloads the last committed set through the same handshake.
``CONFIG_VALID`` is cleared by ``hrst_n``, and while it is clear a core that
leaves reset waits for the next commit.

Load window
~~~~~~~~~~~

The gamma and beta memories are written on ``hclk`` and read on ``clk``, and
the macro has no rule for a read that meets a write. They are therefore
written only inside a load window, while the core reads neither of them.
``CTRL.LOAD`` crosses to ``clk`` as a level. The core then closes its input
at the next row boundary, waits until the accepted rows have left, and
raises the open status, which crosses back to ``hclk``. The input stays
closed until the core has seen ``LOAD`` cleared, and commits are applied
inside the window. Clearing ``LOAD`` closes the window on ``hclk`` at once.
The last gamma or beta write reaches the macro no later than the ``hclk``
edge that ends the clearing write. The clear must pass the core's
synchronizer first, so the core's next read reaches the macro at least two
``clk`` cycles after that edge and cannot meet the write. After a clear, the
window stays closed on ``hclk`` and the request stays low until ``hclk`` has
seen the open status fall, so a quick clear and set cannot reopen the window
on a stale status.

Errors and status
~~~~~~~~~~~~~~~~~

The sticky ``LENGTH`` and ``MODE`` flags are set on ``clk`` and cross to
``hclk`` each by a four-phase handshake, so no event is lost however close
together two events come. ``COMMIT_PENDING`` and ``WINDOW_OPEN`` are formed
on ``hclk`` from the handshakes above. The sign-off crossing check lists
each of these schemes.

Scan and clock gating
---------------------

The block has full scan in 24 chains. Each chain stays within one clock
domain, so no lockup latch is needed, and the ``hclk`` domain (627 flops,
628 from release 1.4) takes two of them. The first synthesis gave 8,500 flops at 4 lanes, and
the chains hold at most 361 each, which leaves room for flops added by an
ECO under the limit of 500. The four flops of the two reset synchronizers
stay out of the chains, because ``test_mode`` takes the reset pins past
them in test. The data synchronizers are plain flops and are scanned like
any other flop, but each first stage is directly followed on its chain by
its own second stage. Its only scan load is then the second stage's scan
input, next to it, and no chain ends on it. Our check on the chain
description of every layout fails where a pair is split.

The scan flops are ``SDFH*`` cells, whose only output is ``QN``. The
functional flops are ``DFFHQN*`` cells, which have ``QN`` only as well, so
the swap after the floorplan keeps the registers' polarity. The chains are
stitched by location after the first global placement. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. In
functional mode both are 0. They are static. The functional constraints hold
both at 0 by case analysis, and the shift constraints hold ``scan_en`` at 1.

Clock gates are ``ICG*`` cells behind ``nlu_clock_gate``, with the test
enable on ``scan_en``, so all gated clocks run during shift. Each pipeline
stage has a gate of its own, enabled by that stage's valid bits, so a unit
idles whenever it holds no beat, whatever row is at the input. The reset
forces these enables on, as described under Resets. Each memory wrapper has
five request gates, enabled by its requests and not forced open in reset
(see Units).

Floorplan
---------

The figures here are plans. Measured figures are in ``runs/`` and the
README.

Outline
~~~~~~~

We expect about 10,000 scan flops at 0.36 um2 and 42,000 other cells at
about 0.10 um2, since most of the datapath is adders. That is about 7,900
um2 of cells. The eight macros add 8 x 8.36 x 33.6 = 2,250 um2. At 52%
utilization the core needs (7,900 + 2,250) / 0.52 = 19,500 um2, and with the
width twice the height that is about 200 by 100 um. We define utilization as
the synthesized cell area, scan flops included, plus the macro area, over
the core area, and our floorplan check measures it. The outline is fixed at
RTL freeze from the first synthesis.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``in_*`` (133)
     - M4
   * - East
     - ``out_*`` (67)
     - M4
   * - South
     - ``ahb_*`` (86), clocks and resets (4), ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (50)
     - M5
   * - North
     - none
     -

The height is split into eight lane bands of equal height, lane 0 at the
south. Lane i's data pins are centred in band i at a pitch of 0.576 um
(twelve M4 tracks), and bit b of ``out_data`` for lane i sits on the same
track as bit b of ``in_data`` for lane i (b from 0 to 7). Input bits 8 to 15
of a lane have no output partner. The top can then route each lane
straight across. At 98.28 um each band is 12.3 um high and a lane's 16
input pins take 8.6 um of it. The control pins of each stream sit in the gap
at the boundary between bands 3 and 4. On the south edge ``clk`` sits at the
middle, with ``hclk`` and ``hrst_n`` west of it and the AHB inputs further
west, and ``rst_n``, ``scan_en`` and ``test_mode`` east of it with the AHB
outputs further east. The clock and reset pins stand 2.304 um apart, the bus
pins 0.384 um apart. Each chain's ``scan_in`` and ``scan_out`` sit side by
side, half the pairs in each outer third of the edge.

Placement
~~~~~~~~~

Data flows west to east inside each lane band. From west to east come the
input port, the row statistics and the GELU lanes, then the input row
buffers, then the exponential lanes, the exponential sum and the norm lanes,
then the exponential buffer with gamma and beta, and last the probability
lanes and the output port. The GELU lanes sit next to the input port, so
that INT8 results cross the die rather than INT16 operands. The scalar unit
and the row statistics trees sit at mid-height, where the paths to all eight
bands are shortest. Each third of the width gets a cell-area budget from the
first synthesis, so that no region starts far above the block's 52%.

A script places the macros from the data flow. The four input buffer macros
form a 2 by 2 group in the west third, with the lanes 0 to 3 pair in the
south half and the lanes 4 to 7 pair in the north half. The exponential,
gamma and beta macros form a 2 by 2 group in the east third. The two macros
of a row in a group stand back to back, so each pin edge faces open logic.
In the east group gamma and beta face west towards the norm lanes, and the
exponential buffer faces east towards the probability lanes. In the west
group buffer A faces west and buffer B faces east, because each buffer
exchanges as many bits with the input port as with the lanes. A pin edge has
at least 10 um in front of it clear of other memories and the die edge,
for hold buffers, and a soft blockage keeps the first 6.48 um of it (the
2.16 um halo and two more halos' worth of rows) free of logic in global
placement. The macros
block M1 to M4 only, so data that must pass a group crosses it on M5 and M6.

Layers
~~~~~~

Signals use M1 to M7, with routing from M2. The middle third of the width (x
from 65.52 to 131.04 um) holds no M7 shape at all, signal or supply, via
landings included, because the top owns those tracks for its north-south
buses. Vertical routing there uses M3 and M5. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

The cells take power from M1 and M2 rails, which M5 and M6 straps feed.
Above them an M8 and M9 mesh carries the block's power pins, and the LEF
abstract gives both layers as pins. In the outer thirds the mesh drops to M6 through via stacks. In the middle third no
stack can pass M7, so that third is fed sideways on the M6 straps from both
ends. Each macro's M4 supply pins are strapped on M5.

The static drop is held within 3% per rail, which is 19 mV at 0.63 V. We
expect roughly 40 mW at the workload, 20 mW of it in the eight macros (2.5
mW each), so about 65 mA flows in each rail. The outer thirds take their
current almost straight down from M9. The middle third draws about a third
of the logic power, about 7 mW or 11 mA, fed from both ends over 67 um. For
a load spread evenly between two fed ends the worst drop is I R / 8, where R
is the end-to-end resistance of the straps. If we give this path 12.6 mV
(2%) and keep 1% for the mesh, the vias and the rails, R must be 9 ohm or
less. One minimum-width M6 track is about 12 ohm/um, or 800 ohm over 67 um,
so each net needs the equivalent of about 90 tracks. That is about 6% of the
1,560 M6 tracks in 100 um, and we plan 6% per net or more. The first power
figure sets the final strap width.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge on M5. The target is 350 ps
or less of insertion at SS with 80 ps or less of skew, counted over all
clock pins, the memories' included. Each memory clock pin sits behind its
own request gate and loads about as much as 50 flops, so the gate drives
it through a leaf buffer of its own placed beside the pin. The memory
model asks 50 ps of hold on every input at every corner, while its launch
registers sit on shallow gated branches, so a driver beside the nearest
leaf clocked the memory 30 to 40 ps after the registers that launch into it
(run 008 record). The request gate's clock input is therefore taken from
the tree net, and the buffer behind the gate sized, that brings the memory
clock closest to 25 ps before the mean arrival of its launch registers, but
no more than 15 ps before the earliest register of its clock, so that the
skew over all clock pins stays under 80 ps. The rule holds for the gamma
and beta write clocks on ``hclk`` as well, and both figures are measured
at the macro pin, through the gate. The gate's own delay is taken
up by that choice of tree net (run 016 record). The tree is built with
clock wires estimated on M5 and with large buffers. The port budgets count from the mean clock arrival at the port registers, so
these registers are kept within 30 ps of their mean. ``hclk`` has a small
separate tree from the south edge, which reaches the AHB slave, the
configuration registers and the write sides of gamma (south pair) and beta
(north pair). Our clock report measures every one of its pins too.

The scan chains are stitched by location before the tree exists. Once it is
built, each chain keeps its flops and ports and is put in order leaf by
leaf, so that most links join two flops of one leaf and need no hold
buffer in shift. Only a synchronizer's two stages move as a pair, found as
a flop whose data comes from a flop on the other clock and the flop that
alone takes its output, with the scan links left out of that search. Every
other flop moves alone. Keeping every flop together with the flops that it
alone feeds, as the stitch does, left a pipeline stage's flops tied across
the stages' own gates and leaves, which cost 2,000 links within a leaf at 8
lanes, about 400 hold buffers at 4 lanes and a global route over capacity
in both eight-lane layouts (run 045).

Hold is repaired after the tree and again after global routing, at both
corners, to a margin of 20 ps on the estimated parasitics. Two parts make it
up. Sign-off's extraction read the repaired hold paths up to 6 ps worse than
the router's estimate (run 007 and run 008 ended at +13.9 and +14.2 ps
against the 20 ps target), and the top's flat timing can read a block's
internal hold a few ps worse than the block alone. The margin holds at
both corners, because the input port paths need it at SS as well: there the
capture registers behind gated branches arrive up to 45 ps after the mean
arrival that the input budgets count from (run 009 record).

The sign-off command measures latency and skew over registers only, so our
clock script measures insertion, skew and clock slew at each clock pin,
memories included, at each corner, and ``make signoff`` fails when a figure
is over.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Core clock
     - 1.0 ns, setup uncertainty 30 ps, hold 8 ps, 5% OCV, SS 0.63 V 100 C,
       hold also at FF
   * - Fabric clock
     - 2.5 ns, setup uncertainty 75 ps, hold 8 ps
   * - Core stage
     - about 730 ps of logic between distant registers, about 780 ps within
       a lane
   * - Stream ports
     - input delay 400 ps, output delay 450 ps
   * - AHB ports
     - input and output delay 1.25 ns
   * - Crossings and asynchronous inputs
     - ``set_max_delay`` of 1.0 ns at most
   * - Cells
     - about 52,000 placed, about 10,000 of them flops, against a ceiling
       of 104,000
   * - SLVT
     - 35% of cells at most, LVT free
   * - IR drop
     - 3% per rail at the workload's power, each memory at 2.5 mW
   * - Throughput at 4 lanes
     - softmax 600 cycles a row, layer norm 320, GELU 256, GELU latency 12
       (half the 8-lane figures of 300, 160 and 128)

The stage budget is what is left of the period for library delay at SS. We
take the LVT scan flop at SS, which has about 65 ps from clock to ``QN`` and
about 25 ps of setup. Distant registers share little of the clock tree, so
we charge the full 80 ps of skew and 5% of about 300 ps of unshared clock
path on each side. Registers within a lane hang on neighbouring leaves, so
we charge 40 ps of skew and 5% of about 200 ps on each side.

.. list-table::
   :header-rows: 1

   * - Step
     - Distant registers (ps)
     - Within a lane (ps)
   * - Period
     - 1000
     - 1000
   * - Setup uncertainty
     - -30
     - -30
   * - Skew
     - -80
     - -40
   * - OCV on the unshared clock path
     - -30
     - -20
   * - Setup time
     - -25
     - -25
   * - Left for clock to ``QN`` and logic
     - 835
     - 885
   * - Divided by 1.05, the late derate on data
     - 795
     - 843
   * - Clock to ``QN``
     - -65
     - -65
   * - Logic
     - 730
     - 778

The port budgets count from the mean clock arrival at the port registers. An
output therefore has 1000 - 450 - 30 = 520 ps for the flop and the wire to
its pin, and an input has 1000 - 400 - 30 - 25 = 545 ps from its pin to the
flop.

Constraints
-----------

The constraints are arranged by clock and interface in
``constraints/common.sdc`` and ``constraints/interfaces.sdc``, which both
modes read. ``func.sdc`` and ``shift.sdc`` set the periods and hold
``scan_en`` and ``test_mode`` by case analysis. Layout reads
``implement.sdc``, which leaves both pins free so that repair sees the shift
paths too. The block has no multicycle path, and no exception acts on a
path between two registers of one clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - Endpoints, func
     - Endpoints, shift
     - Reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold``, ``clk`` to ``hclk``
     - 30
     - 0
     - The clocks are asynchronous. Every path ends at a two-flop
       synchronizer or at a bus that its request qualifies, as the sign-off
       crossing check confirms against the listed schemes. The bound keeps
       the delay under one ``clk`` period.
   * - The same, ``hclk`` to ``clk``
     - 168
     - 0
     - As above. The held set (146 bits) is the qualified bus, still from
       its request until the acknowledge returns (commit run of the
       testbench).
   * - The same, from ``rst_n`` and ``hrst_n``
     - 4
     - 934
     - The reset pins are asynchronous and reach only their synchronizers in
       functional mode. In shift mode ``test_mode`` may take them past the
       synchronizers to the registers, and the tester holds them steady then.
   * - The same, from ``test_mode`` (shift mode only)
     - 0
     - 932
     - ``test_mode`` is static through a test and steers only the reset
       bypass.
   * - The same, from ``scan_en`` and ``test_mode`` (layout only)
     - not timed in sign-off
     - not timed in sign-off
     - Layout leaves them free so that repair buffers ``scan_en`` and fixes
       hold on the shift paths. Sign-off holds them by case analysis.

In shift mode ``scan_en`` is 1, so the scan flops' data inputs are not timed
and no path crosses between the clocks. The counts are from our exception
report (``make hold-report``) on the run 017 layout, distinct
endpoints per mode, against 18,250 timed endpoints in func and 19,040 in
shift (the sixteen memory request gates add 16 in each). Sign-off counts 11 exceptions and 4,532 excepted endpoints over its
modes and corners and finds no blanket exception.

Verification
------------

The reference model (``model/nlu_model.py``) defines every result bit. It
frames beats into rows as the input port does and gives the expected output
beats. The testbench (``tb/merlin_nlu_tb.sv``) is self-checking and written
from the specification. It takes the expected values that the model writes
into ``tests/cases/`` and compares each output beat and AHB response.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - workload
     - All three functions busy with ``out_ready`` high, the figures below,
       and the activity for power
   * - softmax
     - Softmax rows of several lengths and scales, a dominant element,
       equal elements
   * - layernorm
     - Layer-norm rows of several lengths, equal elements at the extremes,
       gamma and beta patterns
   * - gelu
     - Full-rate GELU streams, an output stall followed by full rate, the
       latency of each beat
   * - mixed
     - Softmax, layer-norm and GELU rows alternating, GELU latency behind
       buffered rows
   * - stalls
     - Random ``out_ready`` in each function, all beats checked
   * - framing
     - Missing and early ``in_last``, reserved mode, the sticky flags
   * - ahb
     - Register accesses, each ERROR case, gamma and beta writes inside and
       outside the load window during layer-norm traffic
   * - commit
     - A commit at each beat position of a row, each row on one
       configuration
   * - resets
     - Each reset alone and both together, at the minimum length, in
       mid-traffic and from a random start, and an access in the first
       cycle after each reset

The workload run prints these lines, which the locked goals read as
``bench_softmax_row_cycles`` and so on.

::

    FIGURE softmax_row_cycles N
    FIGURE layernorm_row_cycles N
    FIGURE gelu_row_cycles N
    FIGURE gelu_latency_cycles N

A row figure is the steady-state cycles per 1,024-element row, averaged over
at least eight back-to-back rows after the first two, with ``out_ready``
high. The latency is the largest over all GELU beats of the workload, from
its acceptance at the input port to its acceptance at the output port, with
``out_ready`` high.

The sign-off command checks the testbench on the RTL and on the netlists,
its coverage and its catch of mutants, equivalence, the clock-domain
crossings, setup and hold in both modes at the slow and fast corners with
extracted parasitics and 5% OCV, the port budgets, slew, capacitance and
fanout, placement, routing, antennas, the power grid and static IR drop, and
DRC and LVS. It also holds the workload's figures to the locked goals. Short scripts of ours cover the rest. These are a scan shift
simulation through each chain, a short four-state simulation in which no
control output is unknown after reset, the clock measurement above, the
check of the Liberty models' port arcs against the routed block (within 10
ps), the SLVT share, and the floorplan check. The floorplan check runs in CI
on the placed design and holds it to the utilization, the keep-outs, the pin
sides and lane bands, the macro orientations, the scan chains and the
routing layers, the empty M7 in the middle third included.

RTL freeze
----------

The RTL is frozen at commit 94094de, the content of ``rtl/`` that every
run since run 002 has used. It rests on ``LANES`` at 4 and 47,656
synthesized cells, of which 8,500 are registers (run 001). The outline
follows from it at 52% utilization: 7,470 um2 of cells with their scan flops
and 2,247 um2 of memories need a core of 18,686 um2, which gives a die of
196.56 by 98.28 um (core 194.40 by 96.12 um, a margin of 1.08 um). The width
is twice the height, as the chip's column of four copies needs.

From now on an RTL change needs a reason from a report, a review or a
failing test, and the change and its reason are recorded in ``runs/``. The
outline stays as it is.

One change has been made since, in two steps, to the AHB slave's reset
(review cases S7 and S8). The four-state run of the layout netlist with
``ahb_hready`` tied to ``ahb_hreadyout`` showed the AHB outputs unknown
after reset (run 010 record). Release 1.0 made the slave a default slave
throughout its reset, which moved the ERROR for a cut transfer into the
reset. Run 012 brings back the hold of a cut or taken transfer and its ERROR
after the release for a fabric reset alone, and keeps the default slave for
the time that the core is in reset too. It adds four flops (run 012 record).

Two later changes are in ``rtl/`` as well (run 045). ECO 1's ``TABLE`` flag,
below, is part of the AHB slave, so ``rtl/`` holds release 1.4's function.
``in_ready`` and ``out_valid`` are their flops ANDed with the core's
synchronized reset, because the flops clear only on the edge after the
reset is asserted and the ports must refuse a beat on that edge. Since
then every block is laid out in full from ``rtl/``: the 4-lane block
(release 1.5), the eight-lane block (release 2.2) and the grade (release
2.3). The metal-only ECOs below made releases 1.3 and 1.4 from release
1.2's database, and their scripts run at commit 580e15d.

ECO 1
-----

Release 1.2 (commit 038eeab) is signed off, and its base layers are treated
as committed to masks. ECO 1 adds the sticky ``TABLE`` flag of ``ERROR``
(Merlin-NLU interface, section Errors) as a metal-only change, which gives
release 1.3. The frozen release's RTL, scripts and constraints stay as they
are, so that ``make`` still rebuilds its database to the digit. The RTL and
bench changes are patches in ``eco/`` that ``make`` applies to copies under
``build/eco1``.

In the RTL the flag is bit 2 of the slave's ``error_reg``. It is set by
``table_refused``, a gamma or beta write that the address phase refuses
while the data phase is free, cleared by a write of 1 to bit 2 of
``ERROR`` and reset by the fabric reset. Its read takes ``error_next`` like
the other two bits.

Gate-level change
~~~~~~~~~~~~~~~~~

Every cell stays where it is, and only signal wires and vias on M1 to M7
change. The function is built from the spare cells that release 1.0 placed:
52 clusters of nine gates and a tie cell, one in each of 40 tiles and a
second one in each of the 12 tiles with the most lane cells, with a spare
flop on ``clk`` in each cluster and one on ``hclk`` in the first cluster of
each tile that holds ``hclk`` registers. The flop is an
``SDFHx1``, which has only QN, so the hold term is formed from QN. With
``A`` the table write taken in its address phase, ``free`` the slave's free
data phase, ``ok`` the absence of an address error, ``strobe`` the write
strobe of ``ERROR``, ``rst_n`` the slave's reset (active low), ``QN`` the
flop's output and ``read_value2`` the present read value of bit 2:

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Function
   * - ``eco1_taken_n``
     - ``NAND2``
     - not (``A`` and ``free``)
   * - ``eco1_set``
     - ``NOR2``
     - ``table_refused``
   * - ``eco1_keep_n``
     - ``AO21``
     - (``strobe`` and ``ahb_hwdata[2]``) or ``QN``
   * - ``eco1_keep``
     - ``INV``
     - the flag, unless this edge clears it
   * - ``eco1_next``
     - ``OA21``
     - (``eco1_set`` or ``eco1_keep``) and ``rst_n``, the flop's D
   * - ``eco1_error_read``
     - ``NOR2``
     - a read of ``ERROR`` addressed, out of reset
   * - ``eco1_read2``
     - ``AO21``
     - (``eco1_error_read`` and ``eco1_next``) or ``read_value2``

``eco1_read2`` takes the place of the present read value at the input of
the multiplexer in front of ``hrdata`` bit 2, so a read returns the flop's
D, which out of reset is ``error_next[2]``. The script finds each net from
named registers and ports, checks the gate types on the way, and stops if
one differs. It takes each spare gate
from the nearest cluster that still has one of its type, frees its inputs
from the cluster's tie cell, connects it, destroys the wires of every net
whose pins changed, and routes them again with the router's incremental
mode, with each input on the nearest buffered copy of its signal. The
nearest ``hclk`` spare flop lies about 8 um from the slave's error
registers, and the change uses eight spares of two clusters (run 019).

The spare flop is outside the scan chains, like every spare, so the block
is no longer fully scanned. Scan test can neither load nor unload the flag's
flop, so faults on the flop itself and on the path from its QN through
``eco1_keep_n`` and ``eco1_keep`` are untested by scan. The other five
gates are observed at ``hrdata`` bit 2, a scan flop, through
``eco1_read2``; no test pattern generator was run to count them. The
functional benches exercise the whole change, on the RTL and on the ECO
netlist. ECO 2 puts the flop on a chain in release 1.4.

Sign-off of the ECO uses a configuration of its own with the same limits,
whose ``[frozen]`` table compares the result with release 1.2's routed
database as ``make`` rebuilds it. It holds the ports, the pins and their
order, the outline, the placement, the base layers with the filler cells,
the clock tree and the supply layers M8 and M9, and its goals hold cells
added, removed, moved and resized at zero.

ECO 2
-----

Release 1.3 (commit a806149) breaks full scan, because ECO 1's flag flop is
a spare outside the chains. ECO 2 stitches that flop into an ``hclk`` chain
as a second metal-only change on release 1.3's routed database, which gives
release 1.4. The RTL, the bench and ECO 1's patches stay as they are,
because the chains are made in the layout, not in the RTL.

Chain and position
~~~~~~~~~~~~~~~~~~

The flag's flop, ``spare_5_1_0_flop_hclk``, is an ``SDFHx1`` on ``hclk``
whose D is ``eco1_next`` and whose QN is ``eco1_flag_n``. It joins the
chain from ``scan_in[18]`` to ``scan_out[18]``, one of the two ``hclk``
chains, between flop 73 (``u_gamma_beta.u_sram_gamma.wmask_reg[20]``) and
flop 74 (``u_config_sync.held_reg[133]``). It becomes flop 74, and the chain
grows from 314 to 315 flops, well within the limit of 500.

The script picks the link that the flop lengthens least, measured from the
link's first flop to the flag's flop and on to the link's second flop, less
the distance between the two. The link from ``wmask_reg[20]`` at x = 145 um
to ``held_reg[133]`` at x = 104 um already passes the flag's flop at
x = 106 um, so the detour is zero. ``held_reg[133]`` sits on the same clock
leaf as the flag's flop. Chains are stitched to 450 flops at most, so that
a change like this one has room up to the requirement's 500, and the
script refuses a chain that would pass 500.

Connections
~~~~~~~~~~~

Three pins change, and no cell is added:

.. list-table::
   :header-rows: 1

   * - Pin
     - Before
     - After
   * - ``spare_5_1_0_flop_hclk/SI``
     - tie cell of ``spare_5_1_0``
     - the old link's net, from ``wmask_reg[20]/QN``
   * - ``spare_5_1_0_flop_hclk/SE``
     - tie cell of ``spare_5_1_0``
     - the nearest buffered copy of ``scan_en``
   * - ``held_reg[133]/SI``
     - ``wmask_reg[20]/QN``
     - ``eco1_flag_n``, the flag's QN

The tie cell keeps the other seven spare inputs of its cluster.

Polarity
~~~~~~~~

The chain carries no inverter for the new flop. Every flop of every chain is
an ``SDFH*`` cell, which loads SI uninverted and drives the next link from
QN, so every chain already inverts once per flop. The flag's flop is an
``SDFHx1`` too, so the rule holds unchanged, and only the chain's end to end
inversion changes, from even (314 flops) to odd (315). A spare inverter
would break the rule of one inversion per flop, on which every other link
of the chains rests, and would add a cell delay and a spare to a link that
needs neither. The chain description, one of the hand-off views, gives for
every chain its inversion from scan input to scan output, and for every
flop the inversions from the scan input to its state and from its state to
the scan output. For the flag's flop these are 1 and 0: a bit that enters
``scan_in[18]`` is stored inverted, and the stored value leaves
``scan_out[18]`` as it is.

Modes
~~~~~

In functional mode ``scan_en`` is tied low, so the flop takes D
(``eco1_next``) as before. Its QN gains one load, the SI of ``held_reg[133]``,
which only shift uses, so the flag and every ``ERROR`` read are those of
release 1.3. In shift (``scan_en`` and ``test_mode`` high, both clocks at
10 ns) the flop takes the chain. In a capture cycle (``scan_en`` low,
``test_mode`` high) it takes ``eco1_next`` like any functional edge, with
the slave's reset taken from ``hrst_n`` past its synchronizer. After scan
test both resets are asserted, and the fabric reset clears the flag through
the ``rst_n`` term of ``eco1_next``.

Shift timing
~~~~~~~~~~~~

Both links are timed in shift mode on the ECO's extracted parasitics, with
the block's OCV and uncertainty, beside the link that they replace on
release 1.3 (``make eco2-links``, run 022):

.. list-table::
   :header-rows: 1

   * - Link
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``wmask_reg[20]`` to ``held_reg[133]``, release 1.3
     - 9,718.7
     - 34.7
   * - ``wmask_reg[20]`` to the flag's flop
     - 9,707.0
     - 38.9
   * - the flag's flop to ``held_reg[133]``
     - 9,797.5
     - 25.4

The link out of the flag's flop joins two flops of one clock leaf and is
short, so it has the least hold margin, but no hold buffer is needed, and
no spare buffer is used.

Checks
~~~~~~

Our full-scan check reads the layout netlist and the chain description, so
it covers every flop. It traces the chains again in the netlist and
requires every flop to be on one, apart from the unused spare flops and the
four reset synchronizer flops, which it lists by name. It passes on release
1.2, fails on release 1.3 on the flag's flop alone, and passes on release
1.4. The scan shift run flushes every chain at its stated polarity and then
sets and clears the flag's flop through chain 18. A capture test loads the
chains, gives one ``hclk`` capture edge with the ports of a refused gamma
write and then of an accepted one, and unloads the flag. No pattern
generator is on the machine, so no fault coverage is claimed. The
equivalence checker proves ECO 2's routed netlist equal to ECO 1's with
``scan_en`` low.

Sign-off of ECO 2 uses a configuration of its own with the same limits,
whose ``[frozen]`` table compares the result with release 1.3's routed
database as ``make`` rebuilds it, and holds the same items as ECO 1's.

Eight-lane derivative
---------------------

Release 1.4 runs at 4 lanes, so it meets the throughput only as restated
for 4 lanes (600, 320 and 256 cycles a row). The derivative
``merlin_nlu_x8`` is the same block at the planned 8 lanes, laid out as a
macro of its own: 300, 160 and 128 cycles a row and a GELU latency of
exactly 11. Release 1.4 stays as it is, and ``make`` keeps building it.

Design and sources
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative
   * - Top module, sign-off level, flow design
     - ``merlin_nlu_x8`` (``rtl/x8/merlin_nlu_x8.sv``), which instantiates
       ``merlin_nlu`` as ``u_nlu`` with ``LANES`` at 8 and
       ``SCAN_CHAINS`` at 32. The file is outside the 4-lane file list.
       The GDS, LEF, Liberty and netlist carry this name.
   * - RTL
     - ``rtl/``, in a copy under ``build/x8/src`` (``make x8-sources``),
       so the function is release 1.4's, the ``TABLE`` flag included
   * - Bench
     - The bench with ECO 1's patch and ``x8/x8_tb.patch``, which changes
       only the instance's module name and the width of the scan vectors.
       The bench reads the lane count from ``ID`` and then holds the GELU
       latency to exactly 11.
   * - Design description and sign-off
     - ``x8/merlin_nlu_x8.json`` and ``signoff/merlin_nlu_x8.toml``, which
       includes the derivative's locked limits
   * - Layout
     - ``flow/x8/config.mk`` and its hooks, ``x8/flow.mk``, all under
       ``build/x8``
   * - Ports
     - The 4-lane block's, in the same order, but ``scan_in`` and
       ``scan_out`` are 32 bits wide

The released line needs release 1.2's base layers exactly, because releases
1.3 and 1.4 are metal-only changes on them. Every file that release 1.2's
build and the two ECOs read (``rtl/``, ``constraints/``, ``flow/``,
``tools/``, ``eco/``, the Makefile and its includes) may change only if
``make`` still rebuilds release 1.2's synthesized netlist and routed DEF,
ECO 1's reference netlist and the routed DEFs of releases 1.3 and 1.4 to
the digit. ``signoff/released.md5`` holds their md5 sums, ``make signoff``
fails on a difference, and CI compares the two netlists. The sums also
depend on the tools' versions, the flow scripts and the kit's platform
files, which the project does not hold. A new version of any of them
needs the released line rebuilt and compared before it is used, and
``tools/README.rst`` gives the versions that the sums were made with. The derivative's differences therefore live in its own
top, its own flow files, and RTL branches that only the 8-lane elaboration
takes. A chain count, an outline, strap widths, pin bands or spare flops on
the chains are settings of the derivative, never edits of the 4-lane
ones.

Timing at 8 lanes
~~~~~~~~~~~~~~~~~

Run 001 estimated about 100 ps more to recover at 8 lanes than at 4. Every
lane tree has one more level and every broadcast value (row max, reciprocal,
mean, inverse root) has twice the loads. The configuration fields of the
GELU and norm lanes drive twice the partial-product gates across the whole
height, and the scalar unit at mid-height sits about 57 um from the outer
bands instead of 49. Three changes answer this, each in a branch that only
``LANES`` at 8 takes.

* The configuration fields that the GELU and norm lanes read are registered
  again in every lane, beside its multipliers. They change only between
  rows, because a commit is applied once every accepted row has left, so
  the copies add no latency to the data.
* The scalar unit registers its multiplier's result before it is
  broadcast, registers both multiplier operands, and decodes each step of
  its schedule a cycle ahead. A reciprocal then takes 16 cycles instead of
  10 and an inverse root 37 instead of 26. The extra cycles come out of
  the softmax and layer-norm turnaround, where the 8-lane copy of run 001
  had 19 and 15 cycles to spare (281 and 145 cycles against 300 and 160).
* Further stages only where the derivative's placed paths call for them.
  The GELU pipeline cannot deepen, because its latency must stay exactly
  11. The sequencer and the output port read the lane depths from
  ``nlu_pkg``, so a stage added at 8 lanes changes the depth that they
  use there, computed from ``LANES``, and never the 4-lane constant.

The 4-lane stage budgets stand: about 730 ps of logic between distant
registers and about 780 ps within a lane (Budgets). The SLVT cap of 35%
stands too.

Size and outline
~~~~~~~~~~~~~~~~

Synthesis at 8 lanes, with the timing changes, gives 79,591 cells, 13,151
registers and 13,571 um2, of which 2,202 um2 is the memories as their
Liberty view gives them (run 024). The outline is derived as the 4-lane
one is: the floorplan step counts the cells with their scan flops, 12,328
um2, and the memories' drawn area, 2,247 um2, and the core is sized for
52% of it with the width twice the height. On the 4-lane grid (the width a
multiple of 2.16 um, the height of 1.08 um, a margin of 1.08 um) that
gives a die of 239.76 by 119.88 um and a core of 237.60 by 117.72 um, at
52.1%. The next step down is at 53.1%. An early estimate of 228 by 114 um
scaled the 4-lane area with the memories inside it and came out about 7%
small. The outline is fixed at the derivative's RTL freeze (below).

The planned cell count stays the requirements' 52,000, which was made for
the planned 8 lanes, so the limits keep ``cells`` at 104,000 and sign-off's
size bar at 156,000 synthesized cells. We report the count against the
52,000 estimate.

Floorplan
~~~~~~~~~

Edges, layers and the pin rule are those of the 4-lane block. The height is
split into eight bands of about 15.0 um, and each datapath lane now has a
band of its own, so lane i's logic lies on the straight path from its
input pins in band i to its output pins in band i. Inside a band the data
flows west to east as at 4 lanes. The scalar unit and the row statistics
trees stay at mid-height. The four input buffer macros stay a 2 by 2 group
in the west third and the exponential, gamma and beta macros a 2 by 2 group
in the east third, with the same orientations and pin edges. The macro
script places them from the new width and height.

The middle third without M7 is x from W/3 to 2W/3 of the new width W. The
south edge takes 32 scan pin pairs instead of 24, half in each outer third,
and the other south pins keep their order around ``clk`` at the middle.

Units where the memories cross the bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory group is 33.6 um high, so at 8 lanes it lies across two bands and
2 to 4 um of the channels beside them: the south pairs from y 12.96 to 46.56
um, across bands 1 and 2, and the north pairs from 73.44 to 107.04 um,
across bands 5 and 6. The regions of bands 0, 3, 4 and 7 end at 12.69 and
start at 47.25, end at 72.63 and start at 107.19 um, clear of the macros. In
x the row buffers stand from 35.45 to 52.42 um, buffer A's pins facing west
and buffer B's east, and the east group from 187.08 to 204.49 um, gamma's and
beta's pins facing west and the exponential buffer's east. Each pin edge has
its 6.48 um pin channel in front of it. Each group blocks M1 to M4, so a wire that
passes it goes over on M6, and at the group's pin edge it meets the
memories' own pin wires. The 4-lane order does not fit these four bands.
West of the row buffers a band has about 275 um2 of rows outside the pin
channel, and a GELU lane has about 520 um2 of cells, so the placer spread
each of these GELU lanes over both sides of the row buffers, and the
exponential lanes over both sides of the east group. Their own wires, scan
links among them, then crossed the groups. In run 029 about 390 nets of
GELU lanes crossed the row buffers and about 190 of exponential lanes
crossed the east group, and global routing ended with 21 gcell edges over
capacity, all on M6 at the pin edges of buffer A and of gamma and beta.

In bands 1, 2, 5 and 6 every lane unit therefore keeps to one side of each
group. Bands 0, 3, 4 and 7 keep the 4-lane order.

.. list-table::
   :header-rows: 1

   * - Span of a crossed band
     - Units
   * - West of the row buffers (x up to 24.65 um)
     - input port, row statistics; no lane unit
   * - Buffer A's register column (24.65 to 28.97 um), pin channel to 35.45 um
     - buffer A's registers, hold buffers
   * - Pin channel from 52.42 um, buffer B's register column (58.90 to 63.22 um)
     - hold buffers, buffer B's registers
   * - Between the groups (63.22 to 180.60 um), pin channel to 187.08 um
     - GELU, exponential and norm lanes; hold buffers in the channel
   * - Pin channel from 204.49 um, east of the exponential buffer (210.97 to 238.68 um)
     - hold buffers; probability lane

The GELU lane's INT16 operand comes from the input port's register, whose
bits cross the row buffers anyway on their way to buffer B, whose pins face
east. A GELU lane east of the group takes its operand from the same net, so
the move puts no new wire over the group, and the lane's nine stages with
their scan links stay on one side. Its INT8 result goes east to the output
port in any case. The exponential lane reads the row buffers and writes the
exponential buffer, so between the groups only its registered result crosses
the east group. The probability lane reads the exponential buffer and feeds
the output port, both east of the group. Cells that synthesis shares between
a lane and a unit outside the lanes, such as logic common to a GELU lane and
the row statistics, belong to neither side and are left free.

The row buffers' registers decide the remaining crossings. Every memory
input comes from a register and every output is registered, and a row
buffer's registers exchange as many bits with the input port as with the
lanes, so the placer is free to put them on either side of the group. A
register on the far side sends its wire over the group to come down at the
pin edge. Each row buffer macro therefore gets a column of 4.32 um for its
208 registers (data, mask, both addresses, both enables and the read data),
just outside the pin channel and over the macro's height. The east group
needs none, because its registers already sit on their pin side.

Only the lane units are held to these spans. Every other cell (the ports,
the row buffers' registers aside, the registers of gamma, beta and the
exponential buffer, the output FIFO, the scalar unit, the sequencer, and
the buffers of repair, hold and the clock tree) is placed outside the
regions: in the channels between bands, the west spans of the crossed bands
and the pin channels. The channels keep at least eight rows, which holds a
spare cluster (nine gates, a tie cell and a flop) in one or two of them.

Between the groups a crossed band is 117.4 um wide. The three units of a
lane there take about 1,015 um2 of cells at global placement (GELU 520,
exponential 228, norm 279, less the shared cells), so with the 2.16 um half
channels of the other bands (10.5 um of rows) the span would start at 82%.
In the crossed bands the half channels are 1.08 um instead, which gives
12.7 um of rows, 1,490 um2 and 68%. A channel is then 2.16 um (eight rows)
between two crossed bands and 3.24 um between a crossed and an uncrossed
band. East of the exponential buffer 27.7 um of width holds the probability
lane's 127 um2 in 352 um2 (36%).

The channel at mid-height holds the scalar unit, the sequencer and the row
statistics trees, and its wires run along it. With the lanes moved, global
routing ended one track short on up to four gcell edges there, in the
scalar unit's multiplier, with the channel at 6.48 or 8.64 um (run 034).
The channel is therefore 10.8 um high, which leaves bands 3 and 4 with 7.3
um of rows and 66%, like the crossed spans. The multiplier's adders keep
one free site on each side in placement, and the placer swells cells where
it foresees routes above 90% of the routing capacity instead of 100%. In
run 034's final placement the regions hold:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells at global placement (um2)
     - Fill
   * - Bands 0 and 7
     - 2,245
     - 1,145
     - 51%
   * - Bands 3 and 4
     - 1,732
     - 1,143
     - 66%
   * - Bands 1, 2, 5, 6 between the groups
     - 1,490
     - 1,015
     - 68%
   * - Bands 1, 2, 5, 6 east of the exponential buffer
     - 352
     - 127
     - 36%
   * - Row buffer register columns
     - 145
     - 78
     - 54%
   * - Outside the regions and pin channels
     - 7,047
     - 3,255
     - 46%

Nothing else moves: the outline, the pins and their bands, the macros and
their orientations, the pin channels, the middle third without M7, the
spare clusters in the channels at the south edge of each band, and the
clock tree's structure. Each lane still lies in its own band.

Power grid
~~~~~~~~~~

The grid has the 4-lane structure. The logic and clock tree take about
19 mW on the workload at 8 lanes against 9.8 mW at 4, so the middle third,
which is fed sideways on M6 and M5, draws about a third of it, 6.3 mW or
10 mA, over about 76 um instead of 66. With the drop of an evenly loaded
strap fed from both ends at I R / 8, and 12.6 mV (2%) allowed for this
path, R must be 10 ohm or less. A minimum-width M6 track has about 12
ohm/um, or 910 ohm over 76 um, so each net needs about 91 tracks'
worth. The 4-lane straps give each net 6.7% of the M6 tracks, about 119
tracks' worth in the derivative's 114 um, so that density already
suffices. The derivative keeps it, and IR-drop sign-off at the 8-lane
power confirms it. The extra width goes into more straps at the same
pitch.

Clock tree
~~~~~~~~~~

The targets are the 4-lane block's: at most 350 ps of insertion and 80 ps
of skew at SS, counted over every clock pin, memories included. The
longest Manhattan path from the clock pin at the middle of the south edge
to a corner grows from about 196 to about 240 um, so we expected about 30
ps more insertion than the 4-lane block's 265 ps. The first full pass
measured 313.6 ps, 49 ps more, with 65.8 ps of skew (run 026), and the
release layout, with the lanes of the crossed bands between the groups,
326.2 ps and 71.1 ps (run 036). The memory request gates
keep their own leaf drivers, and our clock report measures every pin.

Scan
~~~~

The derivative has about 12,400 flops before the timing changes and up to
about 13,000 after them. The 628 ``hclk`` flops take 2 chains, and at 450
flops a chain the ``clk`` flops need at least 27 more, so the derivative
needs 29 chains or more. It has 32: 30 for ``clk`` at about 420 flops each
and 2 for ``hclk``. Chains stay within one clock. The spare flops are
placed before the chains are stitched and join the chains of their clock,
so an ECO that uses one changes no chain. The full-scan check then allows
no exception but the four reset synchronizer flops.

The chains are stitched by location before the clock tree exists, so the
flops of one clock leaf end up on several chains. Ordered leaf by leaf, the
first release candidate still crossed between leaves 1,925 times, and a
link between two leaves needed a hold buffer in shift five times as often
as a link within one (run 031). Once the tree is built, the derivative
therefore moves each leaf's flops to the chain of their clock that holds
most of them, within the 450-flop limit, before the chains are put in leaf
order. A synchronizer's first stage and its second stage move together, as
in the 4-lane block, so no chain ends on a first stage.

Hold repair
~~~~~~~~~~~

The 4-lane block repairs hold to a margin of 20 ps (Clock tree). For the
derivative we measured how far sign-off's hold slack lies below the slack
that the flow's last repair, after global routing, sees, at every endpoint
at FF in both modes (run 031). On the endpoints that a margin can decide,
those under 40 ps in the flow, the largest gap was 13.4 ps on scan links,
12.8 ps on memory inputs, 11.3 ps on register paths and 8.4 ps on input
ports. The classes differ by 5 ps at most and the largest class needs the
most, so the derivative takes one margin of 14 ps for all. The top's flat
timing may read a block's internal hold a few ps worse than the block
alone, so the integration notes give the block's sign-off hold slack for
the top to budget.

Throughput at 8 lanes
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Function
     - Limit
     - Plan
   * - Softmax row
     - 300
     - 128 + L1 + R + 128 + T, 287 with the scalar unit's stages
   * - Layer-norm row
     - 160
     - 151 with the scalar unit's stages
   * - GELU row
     - 128
     - 128, one beat a cycle
   * - GELU latency
     - 12
     - exactly 11: input register, nine lane stages, output register

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 5775412, the content of ``rtl/``
and ``rtl/x8/`` that runs 025 and 026 laid out, with placed timing at SS
of +17 ps on ``clk`` (run 025). Its outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - Die width
     - Die height
     - Die area
     - Core
   * - 239.76 um
     - 119.88 um
     - 28,742.43 um2
     - 237.60 by 117.72 um, 52.1% at the floorplan

The die area is to join the derivative's locked limits as a goal. From now
on an RTL change of the derivative needs a reason from a report, a review
or a failing test, recorded in ``runs/``, and the outline stays.

One change has been made since. At 8 lanes synthesis folded each reset's
test bypass into a gate with a redundant term, which left the raw reset
live behind the synchronizer in functional mode, and the crossing check
failed (run 028). Commit cdda0c4 builds the bypass of kit cells at 8
lanes only, so ``test_mode`` closes the gate that the raw reset passes.

Speed grade at 1.1 GHz
----------------------

The grade ``merlin_nlu_x8_1100`` is release 2.0 with ``clk`` at 0.909 ns.
The chip can then run its matrix engines at 1.1 GHz, and the top takes
either macro into the same column of four: the outline, the pins, the scan
pairs, the reset rules and the cycle behaviour are release 2.0's, so the
floorplan, the bus routing and the residual delay of the top do not change.
The eight-lane block and the grade are laid out from the same ``rtl/``.

Design and sources
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Grade
   * - Top module, sign-off level, flow design
     - ``merlin_nlu_x8_1100`` (``rtl/x8_1100/merlin_nlu_x8_1100.sv``), the
       derivative's top under its own name. It instantiates ``merlin_nlu``
       as ``u_nlu`` with ``LANES`` at 8 and ``SCAN_CHAINS`` at 32, and has
       exactly the derivative's ports, so both macros can sit in one
       library.
   * - RTL
     - the derivative's, in a copy under ``build/x8_1100/src``
       (``make x8-1100-sources``). The grade needs no RTL change of its own
       (below), so no register moves.
   * - Bench
     - the locked bench with the clock-ratio correction
       (``tb/clock_ratio.patch``), then ECO 1's and the derivative's
       bench patches and ``x8_1100/x8_1100_tb.patch``, which changes only
       the instance's module name. Sign-off runs it at the design
       description's ``clk`` of 0.909 ns with ``hclk`` at 2.5 ns, so the
       crossings run at a clock ratio of 2.75 instead of 2.5 (Bench at
       0.909 ns).
   * - Constraints
     - ``constraints/x8_1100/``: ``clk`` at 909 ps in ``func.sdc``, in
       the layout's ``implement.sdc`` and in the views' ``views.sdc``, the
       crossings between ``clk`` and ``hclk`` and the asynchronous inputs
       bounded at 909 ps in every mode (``common.sdc``, ``shift.sdc``),
       the port budgets unchanged in ps (the shared
       ``constraints/interfaces.sdc``). The derivative's files stay as
       they are.
   * - Design description and sign-off
     - ``x8_1100/merlin_nlu_x8_1100.json`` and
       ``signoff/merlin_nlu_x8_1100.toml``, which includes the grade's
       locked limits
   * - Layout
     - ``flow/x8_1100/config.mk`` and ``flow/x8_1100/place.tcl``, which
       call the derivative's floorplan, placement, scan and clock scripts,
       ``x8_1100/flow.mk``, all under ``build/x8_1100``

Budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~

The flop, the uncertainty and the clock's variation take as much as at
1.0 ns, so the 91 ps come out of the logic, which loses 91 / 1.05 = 87 ps
of SS library delay. With the figures of the Budgets section:

.. list-table::
   :header-rows: 1

   * - Step
     - Distant registers (ps)
     - Within a lane (ps)
   * - Period
     - 909
     - 909
   * - Setup uncertainty, skew, OCV on the unshared clock path, setup time
     - -165
     - -115
   * - Left for clock to ``QN`` and logic
     - 744
     - 794
   * - Divided by 1.05, the late derate on data
     - 709
     - 756
   * - Clock to ``QN``
     - -65
     - -65
   * - Logic
     - 643
     - 691

A lane stage built to the 1.0 ns budget of about 780 ps therefore misses
by about 90 ps, and release 2.0's worst path, at +21.1 ps at 1.0 ns, reads
about -70 ps. On the streams 909 - 400 - 30 - 25 = 454 ps remain from an
input pin to its register and 909 - 450 - 30 = 429 ps from the last
register to an output pin. Release 2.0's port paths have more than 91 ps
to spare (below), so the port registers stay where they are. Insertion
(350 ps) and skew (80 ps) are absolute, and 80 ps is now 8.8% of the
period. Hold does not depend on the period.

Where the 91 ps come from
~~~~~~~~~~~~~~~~~~~~~~~~~

We timed release 2.0's routed layout, with sign-off's own SS extraction,
against the grade's constraints (run 037). At 0.909 ns 1,330 of the 27,544
setup endpoints fail, with WNS -69.9 ps and TNS -43,733 ps, and every one
of them is a ``clk`` register path. The same script at 1.0 ns gives
sign-off's +21.1 ps and picks the same 1,330 endpoints at 91 ps. No output
port, memory pin, clock-gate enable or crossing fails, and shift mode keeps
+68 ps. The worst lane paths carry about 750 to 760 ps of SS library delay,
60 to 70 ps over the budget within a lane, because they were built to the
1.0 ns budget of 780 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - WNS (ps)
     - SLVT on the worst path
     - What it gets
   * - Lane multipliers (GELU, norm, exponential, probability)
     - 980
     - -69.9
     - 14 to 38%
     - SLVT swaps and sizing. About 500 to 700 ps of each worst path is
       LVT or RVT, and a swap to SLVT saves about 18% of an LVT cell's
       delay and 37% of an RVT cell's.
   * - Lane, other logic (rounding, output shifts)
     - 140
     - -55.9
     - 56%
     - swaps of the RVT cells left (231 ps on the worst path) and sizing
   * - Row statistics squarers and lane trees (max, sum, square,
       exponential sum)
     - 74
     - -59.4
     - 15 to 76%
     - swaps and sizing. The max tree's worst path is already 76% SLVT,
       so it needs sizing and placement as well.
   * - Scalar unit
     - 93
     - -54.5
     - 38 to 40%
     - swaps and sizing. It cannot take another stage, because softmax
       and layer norm keep 287 and 151 cycles a row.
   * - Exponential buffer read registers to the probability lanes,
       sequencer tags to the lanes
     - 42
     - -51.9
     - 32 to 35%
     - swaps and sizing of the fan-out
   * - Input port (from the pin ``in_mode[1]`` to the input port's
       ``in_ready`` register)
     - 1
     - -23.8
     - 73%
     - sizing and placement. The port register stays where it is.

No path runs from an input pin to an output pin, so no stream port has
the 909 - 400 - 450 - 30 = 29 ps that such a path would get. No group is
a path that only a new stage could mend, so the plan first
asks the layout's repair for swaps and sizing, and keeps a moved boundary
inside a unit as the fallback for any group that the placed timing still
shows failing. The layouts at 0.909 ns answered that (run 041). In
the release candidate the repair after placement changed the threshold of
27,752 cells and the size of 4,735. It speeds up failing paths and gives
back leakage on others, so most changes cancel, and the net result was
3,613 more SLVT cells, 1,218 more LVT and 4,653 fewer RVT. Placed timing
at SS came to about +15 ps before the clock tree,
against the limit of -45 ps (5% of the period). Every group closed, the
max tree and the input port included.

What the grade changes
~~~~~~~~~~~~~~~~~~~~~~

Every failing group is a path of cells that the library offers faster,
with LVT and RVT cells on it, and none is a single cell that no size or
threshold can mend. So the grade closes by threshold swaps and sizing in
the layout's own repair, with the derivative's floorplan, and moves no
stage boundary. We preferred this for three reasons.

* A moved boundary inside a 16x16 multiplier adds about 32 flops a lane
  (256 across the block), against about 1,150 flops of room in the 32
  fixed scan pairs at 450 a chain.
* The GELU lane must keep exactly 11 cycles, so any boundary moved there
  only shifts logic from one stage to the next, and every stage of the
  lane fails by about the same amount.
* Softmax and layer norm must keep 287 and 151 cycles a row, so the
  scalar unit cannot take another stage from the turnaround, as the
  derivative did.

The RTL below the top is therefore the derivative's, register for
register. The table of moved registers is empty:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers moved
     - Flops added
   * - every unit
     - none
     - 0

The GELU lane keeps its stages as the GELU latency section gives them,
and the rows keep 287, 151 and 128 cycles. Run 038 compares the grade with
release 2.0 at the ports on every bench run, cycle by cycle.

The layout changes two placement settings, both at mid-height, where the
scalar unit sits in the 10.8 um channel between lanes 3 and 4 together
with the row statistics and the ports. The first global routes at 0.909
ns (run 041) left one to three gcell edges one track over capacity there,
on M2, M4 and M6. The repair's larger cells fill the channel more, and
the scalar unit's registers end up as much as 80 um along the channel
from the logic that drives them, so their long wires cross the channel's
few horizontal tracks. The grade pads the scalar unit's logic by two sites
on each side instead of one, and makes the channel two rows taller on
each side (12.96 um), taken from the regions of lanes 3 and 4. With both,
global routing has no edge over capacity and 4% less demand.

Threshold voltage
~~~~~~~~~~~~~~~~~

The repair swaps cells to SLVT only on paths that fail, and sizes LVT and
RVT cells first where that is enough. Release 2.0 has 11.8% SLVT cells.
The share rises where the repair needs it and falls again where it
recovers area and power: in the release candidate of run 041 it is 8.0%
after global placement and 12.1% after the repair and in the routed
layout, far under the cap of 35%.

Scan
~~~~

The grade has the derivative's 13,151 registers and adds none. Of these
12,521 are on ``clk`` and 630 on ``hclk``, and two of each clock are reset
synchronizer flops that stay off the chains. The chains are the
derivative's, 30 for ``clk`` and 2 for ``hclk`` at no more than 450 flops
each, with the 76 and 29 spare flops on the chains of their clock. The
room at 450 a chain is therefore 30 x 450 - 12,519 - 76 = 905 flops on
``clk`` and 2 x 450 - 628 - 29 = 243 on ``hclk``, which only ``hclk`` flops
can use. It stays free for a later change.

Clock tree
~~~~~~~~~~

The targets are the derivative's, at most 350 ps of insertion and 80 ps of
skew at SS over every clock pin, memories included. The grade keeps the
derivative's tree settings, and the tree is built on the same floorplan,
so we expect the derivative's 326 ps and 71 ps within a few ps. A
resized register changes the load of its leaf a little, so the insertion
is measured again on the grade's layout.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 2.0 takes 44.8 mW at TT on the workload: 16.6 mW of logic, clock
tree and their leakage, 8.2 mW that the memories' model gives for their
own pins, and 20.0 mW that the specification counts for the eight
memories. The first two are mostly dynamic and rise with the frequency,
to about 18.3 and 9.0 mW, and the grade's SLVT cells add leakage, which at
TT is a small part. That gives about 47.3 mW, or about 68 mA on each rail
at 0.7 V. The static drop rises in proportion, from 0.99% to about 1.05%
against the 3% limit, and the middle third, fed sideways on M6 and M5,
draws about 7.0 mW over its straps, 1.7% against its 2% share. The
integration notes give the measured figures and the block's share of the
top's limit.

Memories and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories keep their typical view with its 10% derate, so every path
that starts or ends at a macro pin is an estimate at 0.909 ns as at 1.0 ns.
None of them failed in release 2.0's layout at 0.909 ns (run 037), and the
grade's release candidate gives them at least +523 ps into a macro and
+577 ps out of one at SS, both estimates (run 041).

A two-flop synchronizer's first stage has one period less the flop's
clock to ``QN`` and the second flop's setup to settle, about 909 - 65 -
25 = 819 ps at SS instead of 910 ps. The kit's Liberty views give no
figures for metastability, so we cannot compute a failure rate at either
period. The synchronizers stay two flops, as in release 2.0, and this is
listed as an open item.

Bench at 0.909 ns
~~~~~~~~~~~~~~~~~

Sign-off runs the bench at the grade's period, where ``hclk`` is 2.75
``clk`` cycles instead of 2.5, so every crossing, commit, load window and
reset of the bench meets a new pattern of clock edges. The locked bench
fails two runs there, on the grade and on release 2.0's RTL alike (run
039). In the ``ahb`` run it marks the input open only when its two control
writes have both ended, while the core may already take a beat once it
has seen the first one, as the interface document allows. In the
``commit`` run the fifty GELU rows of one block run out before its eighth
commit, because each commit takes more ``clk`` cycles at the shorter
period. Both are timing assumptions of the bench that hold at 1.0 ns.

The grade's bench corrects both with one patch applied first in its chain
(run 043). The ``ahb`` run ends its mark on the third ``clk`` edge after
the clearing write, once the core can have seen the clear through its
synchronizer, and the ``commit`` run holds the stream at the next beat
position of its block while the next shadow set is written and then stops
at that position of the following row. On both RTLs the two runs then pass
at all 112 periods from 0.880 to 1.100 ns, and three deliberate faults show
that they still catch a core that takes a beat inside its load window,
applies a commit inside a row or reopens before its synchronizer. The locked bench
stays as it is for releases 1.2 to 2.0, and the correction waits to join
the lock. The comparison of runs 038 and 043 runs every bench run on the
grade and on release 2.0 at the same clocks, at 1.0 ns and at 0.909 ns,
and the traces of the output ports are equal cycle for cycle in all 22
pairs.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The grade's locked limits hold release 2.0's cycle behaviour: at most 287
cycles a softmax row, 151 a layer-norm row and 128 a GELU row, and a GELU
latency of exactly 11, which the top's residual stream depends on. In time,
a softmax row takes 261 ns instead of 287 ns.
