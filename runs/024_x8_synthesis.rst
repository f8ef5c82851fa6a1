Run 024: synthesis of the eight-lane derivative and its outline
===============================================================

``make x8-synth`` synthesized ``merlin_nlu_x8`` at the slow corner with the
4-lane block's script and settings (LVT, RVT and SLVT allowed, registers
kept under their names and polarity). We ran it twice on the derivative's
sources, ``rtl/`` with ECO 1's RTL patch and the derivative's top: first on
commit 040e689, whose RTL is that of 99a0f50, before the 8-lane timing
changes, and again on commit 5775412, which adds them (configuration copies
in every lane, operand and result registers in the scalar unit). Scan flops,
the clock tree and hold buffers are not in these counts, and the area
includes the eight memories (2,202 um2 by their Liberty view), as run 001's
does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001, LANES 8
     - 040e689
     - 5775412
   * - Cells
     - 79,276
     - 79,194
     - 79,591
   * - Registers
     - 12,354
     - 12,358
     - 13,151
   * - Cell area (um2)
     - 13,444
     - 13,444
     - 13,571
   * - SLVT share
     - 16.3%
     - 17.2%
     - 12.0%
   * - Estimated setup slack of ``clk``
     - -118 ps
     - -173 ps
     - -74 ps

Before the timing changes the size is where run 001 left it. The changes
add 793 registers and 127 um2. The 79,591 cells are 53% over the
requirements' estimate of 52,000, which was made for 8 lanes, and about half
of the 156,000 that sign-off's size check allows.

On 040e689 all 20 worst endpoints are bits of the scalar unit's product
register (``u_nlu.u_scalar.multiply_low``), as in run 001, and the worst
starts at the step counter (``u_scalar.step[1]``) at -196 ps in the
synthesis timing report. The path selects the multiplier's operand by the
step counter, through nets of 33 and 29 loads, and reaches the first full
adder only at 610 ps.

On 5775412 the estimate's worst path is inside an exponential lane, from a
configuration copy (``g_lane[4].u_exp_lane.g_config_copy.scale_copy``) to
the scaled product (``scaled_low_2``). The synthesis timing report, with
longer wires and no repair, still ranks the scalar unit's new result
register (``u_scalar.result``) first, at -172 ps.

The estimate moves by tens of picoseconds between netlists that hardly
differ: the same synthesis of ``rtl/`` at 040e689 without ECO 1's patch gave
-123 ps (79,844 cells, 13,497 um2), and with clock trees synthesis puts every
one of these at -5 ps or better. We take it as a pointer to the paths and
judge timing at placement (run 025).

Outline
-------

The 4-lane plan measures utilization as the cell area with scan twins plus
the memories over the core, and the floorplan step prints it. A scan flop
is 0.073 um2 larger than the flop it replaces.

.. list-table::
   :header-rows: 1

   * - Figure
     - 040e689
     - 5775412
   * - Cells (um2)
     - 11,242
     - 11,370
   * - Scan twins (um2)
     - 901 (12,354 flops)
     - 958 (13,147 flops)
   * - Memories, by their LEF (um2)
     - 2,247
     - 2,247
   * - Core at 52% (um2)
     - 27,670
     - 28,030

The 4-lane outline is 91 steps of 2.16 by 1.08 um, with the core 1.08 um
inside. On that grid 110 steps give a die of 237.60 by 118.80 um and 111
steps 239.76 by 119.88 um. We first placed 040e689 on 110 steps (52.4%),
and took 111 steps for 5775412, which gives 52.1% against 53.1% on 110. The
floorplan step measured::

    Floorplan: cell and memory area 14390.0 um2 with 12354 scan twins, die 0 0 237.60 118.80, core 1.08 1.08 236.52 117.72, utilization 52.4%
    Floorplan: cell and memory area 14575.1 um2 with 13147 scan twins, die 0 0 239.76 119.88, core 1.08 1.08 238.68 118.80, utilization 52.1%

The derivative's outline is therefore 239.76 by 119.88 um (28,742 um2), with
a core of 237.60 by 117.72 um. It is provisional, and so are the runs on it,
until the derivative's RTL freeze, whose synthesis fixes the die by the same
rule: the grid step whose utilization at the floorplan is nearest to 52%.

The plan's estimate was about 228 by 114 um. It scaled the synthesis area
by the 4-lane ratio of floorplan area to synthesis area, but that ratio has
the memories in the synthesis area and not in the floorplan area, so it
shrank their share too, and the plan's core came out 7% small.

Not checked
-----------

Only the synthesis estimate of timing was read, which has no placement. The
netlists were not simulated here.
