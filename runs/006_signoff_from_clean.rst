Run 006: sign-off from a clean build
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit d690812: the build was
emptied, every stage ran again from synthesis to GDS (about 10 minutes), then
the whole sign-off command (both modes, SS, TT and FF, 25 minutes) and the
project's own checks. The only change to the layout against run 005 is the
hold margin of the repair steps, raised from 10 to 20 ps, since run 004 had
left 3.5 ps of hold at FF in shift mode, less than flat timing at the top
can take away.

The command ended ``SIGNOFF FAIL`` with 27 checks passed, the three goals
open, and ``record`` failing on its own pending row::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row merlin_nlu:record: remove the row

The run wrote ``runs/signoff.csv``, so that row is gone and the next run
compares against the recorded figures. With it removed, every check passes
but the three throughput goals, which are open against their 8-lane bounds
(run 001).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - This run
   * - setup WNS, func SS (ps)
     - +24.7
     - +19.6
   * - hold WNS, worst mode and corner (ps)
     - +8.4 (func FF)
     - +13.9 (shift FF)
   * - placed cells
     - 57,317
     - 59,751
   * - cell area (um2)
     - 8,350
     - 8,570
   * - utilization of the core, cells, taps and memories
     - 57.1%
     - 58.3%
   * - power on the workload, TT (mW)
     - 70.9
     - 71.1
   * - IR drop, VDD (%)
     - 2.30
     - 2.31
   * - DRC, router violations
     - 0, 0
     - 0, 0

The own checks all passed on this layout::

    SCAN SHIFT PASS: 24 chains
    XPROP PASS: control outputs known from the end of reset to 149.0 ns, over a commit and 8 output beats
    CLOCK TREE PASS: 0 over a limit, 0 not measured
    SLVT SHARE PASS: 9.4% of cells, limit 35%
    LIBERTY CHECK PASS SS, TT and FF: 2680 arcs each, largest difference -1.54 ps

The clock report gives, at SS in functional mode, 281.5 ps of insertion on
``clk`` with 44.4 ps of skew over flops and memory clock pins, and 209.0 ps
with 47.4 ps on ``hclk``. The latest ``clk`` sinks are the exponential
buffer's memory clock pins, the earliest the first GELU stage. The largest
slew in the tree is 82.7 ps at SS, on the memory clock drivers; the
constraints set no clock slew limit, and sign-off's own limit of 60 ps at TT
on clock pins holds (26.6 ps).

Placement density by thirds of the width is 44.9% west, 56.9% middle and
44.3% east.

Not checked: the memories have only a typical view, so the paths through
them, their power and the IR drop are estimates. DRC ran as the sign-off
command runs it.
