Run 035: the derivative's hold buffers at their cause
=====================================================

Run 029's derivative had 5,955 hold buffers, 6.5% of its placed cells,
3,017 of them on scan links, against a repair margin of 20 ps that the
4-lane block had set from its own runs. Run 031 measured how far sign-off
reads hold below the slack that the flow's last repair sees, on run 029's
layout at FF in both modes: at most 13.4 ps on the endpoints that a margin
can decide (scan links 13.4, memory inputs 12.8, register paths 11.3, input
ports 8.4). It also found that the chains crossed between clock leaves
1,925 times, and that a link between two leaves needed a buffer five times
as often as one within a leaf, because the derates on the branches that the
two flops do not share count against hold.

Two changes followed, both in the derivative's own settings (commit
51e03ac), on run 034's unit order:

* ``HOLD_SLACK_MARGIN`` from 20 to 14 ps, the largest measured gap rounded
  up. One margin serves every class, because the classes differ by 5 ps at
  most and the scan links need the most.
* After the clock tree, ``flow/x8/scan_leaves.tcl`` moves each leaf's flops
  to the chain of their clock that holds most of them, within the 450-flop
  limit, before ``flow/scan_order.tcl`` orders every chain leaf by leaf.
  A flop and the flops that only it feeds move together. The 4-lane flow
  does not set ``SCAN_LEAVES_TCL``, and release 1.2's netlist and DEF
  rebuilt from commit 51e03ac kept their md5 sums.

::

    Scan: 4083 flops moved to the chain that holds most of their leaf, 17 unused link buffers removed,
      links between leaves 7144 before and 773 after, before leaf order
    Scan: chains in leaf order, 12445 of 13218 links join flops of one leaf, 12445 before

The layout went from the clock tree to GDS with ``make x8-gds`` (0 gcell
edges over capacity after global routing, 0 routing violations), then
through ``signoff run --only slack,electrical``, ``make x8-checks``,
``make x8-views x8-check-liberty x8-check-views`` and
``scripts/hold_classes.tcl`` at FF. Its routed DEF has the md5 sum
``74a3895d5eacdbc754ba61ea1264f7a5``.

Hold buffers
------------

By class at FF (``scripts/hold_classes.tcl``, which classes each chain of
buffers by what it drives):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 029
     - This run
   * - Scan links
     - 3,017
     - 1,047
   * - Input ports to scan inputs
     - 157
     - 121
   * - Register paths
     - 1,216
     - 1,205
   * - Memory inputs
     - 900
     - 1,392
   * - Input ports to registers and logic
     - 404
     - 393
   * - Mixed chains
     - 233
     - 26
   * - Other logic
     - 28
     - 15
   * - All
     - 5,955
     - 4,199

The scan links took 35% of their earlier buffers, against the aim of half,
and the total fell by 1,756. The memory inputs took 492 more than in run
029. Their registers now stand in the columns of run 034, 6.5 to 11 um from
the pins behind the pin channel, and the memory model asks 50 ps of hold on
every input, so each needs a chain of buffers whatever the margin.

Timing
------

Sign-off, both modes, 5% OCV, extracted parasitics (ps). TNS is 0 in every
mode and corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup func
     - Setup shift
     - Hold func
     - Hold shift
   * - SS
     - +21.1
     - +159.1
     - +20.5
     - +20.5
   * - TT
     - +213.3
     - +286.0
     - +19.0
     - +19.0
   * - FF
     - +288.7
     - +356.7
     - +10.6
     - +10.6

The worst hold endpoint at FF is a register path inside GELU lane 1
(``product_high_7[41]`` to ``product_8[49]``), 10.6 ps, where the flow had
reported that it could not reach the margin because the same endpoint is
also the lane's tightest setup path. Sign-off read 3.4 ps less than the
margin there, within the measured gap.

Clock
-----

Our clock report, every flop and memory clock pin, SS:

::

    func   SS     clk    12597     14   276    1102     326.2     255.1     71.1   255.1-285.1   140.9-246.7   83.7   none
    func   SS     hclk     657      2     4      47     214.8     177.2     37.7   177.2-214.8     78.0-83.1  127.1   none
    SS_func clk latest: 326.2 u_nlu.g_lane\[4\].u_gelu_lane.g_config_copy.mult_copy\[8\]$_DFF_P_/CLK
    SS_func clk earliest: 255.1 u_nlu.u_row_buffer_a.u_sram_hi.u_macro/wclk

``clk`` insertion is 326.2 ps (limit 350) and skew 71.1 ps (limit 80). The
latest pin is a configuration copy register in GELU lane 4, and the
earliest the write clock of buffer A's upper macro, which the memory clock
rule sets ahead of its launch registers on purpose.

Other checks
------------

Full scan (13,250 of 13,254 flops on the 32 chains, only the four reset
synchronizer flops off them, chains of 320 to 450 flops, nine of them at
the 450 that the gathering allows), scan shift through all 32 chains, the four-state runs on RTL
and layout netlist, the SLVT share (11.8%) and our clock report passed. The
views of this layout passed the Liberty model check at SS, TT and FF (2,808
arcs, largest difference -1.51 ps, ``scan_in[22]`` setup), the pin bands
(19 of 19, no M7 shape over the middle third in the GDS), the chain
description against the netlist, the fresh read of the views and the spare
report.

Not run
-------

The whole sign-off, power and IR drop ran on this layout in run 036,
not here. Only FF was classed for hold buffers. The top's flat timing,
which can read a block's hold a few ps worse, was not run, so the
integration notes give the block's own hold slack for the top to budget.
