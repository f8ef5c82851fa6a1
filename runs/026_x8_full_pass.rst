Run 026: first full pass of the eight-lane derivative
=====================================================

The placement of run 025 (step 5: the RTL of 5775412, 239.76 by 119.88 um,
spare clusters in the channels) went on through the clock tree, global and
detailed routing, the final report and the GDS merge (``make x8-gds``),
with 8 threads for detailed routing. The clock tree, repair and memory clock
scripts are the 4-lane block's, unchanged. The stages took about five
minutes in all. We then ran ``signoff run --only slack,electrical`` and
``--only power,ir`` on the final DEF, our clock report and the SLVT share,
and drew ``doc/x8_layout.png`` with ``make x8-picture``.

Timing
------

Setup and hold slack in ps from sign-off's extraction, both modes, 5% OCV.
Every endpoint meets, so TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +21.1
     - +36.9
   * - func, TT
     - +223.1
     - +25.4
   * - func, FF
     - +300.7
     - +15.5
   * - shift, SS
     - +163.0
     - +36.9
   * - shift, TT
     - +288.7
     - +25.4
   * - shift, FF
     - +357.6
     - +15.5

::

    PASS  electrical   13 of 13 items passed, 547 s
    PASS  slack        36 of 36 items passed, 549 s
    figures: period_ns=1 setup_slack_ns=0.021084 hold_slack_ns=0.015525

The worst setup path at SS runs inside GELU lane 1, from one scaled
product to the next (``scaled_low_5[9]`` to ``scaled_6[32]``). The worst
hold path at FF is a scan link from a row buffer's write data register into
GELU lane 7. The flow's own final report read +16.7 ps of setup at SS, and
the stage figures were +17.0 ps after the clock tree and +15.3 ps after
global routing, each with TNS 0. No port path is near its budget: the worst
output has 263 ps in hand at SS (``in_ready``).

Clock tree
----------

Our clock report (``scripts/clock_report.tcl``) counts every flop and
memory clock pin, with the SDC's derates, on the extracted parasitics::

    func   SS     clk    12597     14   276    1098     313.6     247.8     65.8   247.8-284.4   130.0-236.5   97.1   none
    func   SS     hclk     655      2     4      58     214.0     191.2     22.9   191.2-195.5     54.7-95.3  141.4   none
    CLOCK TREE PASS: 0 over a limit, 0 not measured

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Earliest (ps)
     - Skew (ps)
   * - ``clk``, SS
     - 313.6 (limit 350)
     - 247.8
     - 65.8 (limit 80)
   * - ``clk``, TT
     - 229.6
     - 180.8
     - 48.8
   * - ``clk``, FF
     - 185.3
     - 142.8
     - 42.4
   * - ``hclk``, SS
     - 214.0
     - 191.2
     - 22.9

The latest clock pins are flops of the exponential buffer's write mask.
The earliest are memory clock pins, which the memory clock script puts
ahead of their launch registers on purpose. Over the registers alone the
tree builder reported 256 to 285 ps. Insertion grew by 49 ps against the
4-lane block's 265 ps, against the plan's 30 ps, and leaves 36 ps under the
limit. The largest slew on the ``clk`` tree is 97 ps at SS, on a memory
request gate's output (``u_row_buffer_a.u_sram_lo``). The constraints set
no slew limit on clock paths.

Routing
-------

Global routing used 26.8% of the resources and M6 most (40%). It ended
with 6 gcell edges one track over their adjusted capacity, all on M6 and
all with free tracks, so the target of no overflow is not met. The first
global route had 50 such edges. Detailed routing converged to 0 violations,
with 548,556 um of wire.

All 6 edges lie in the gcells just over the pin edge of a west-facing
memory (row buffer A at x 35.4 um, gamma and beta at x 187 um), in bands 1
and 5. Those memories block M1 to M4, so every wire that crosses a memory
group goes over it on M6, and at the pin edge it meets the memory's own pin
wires on M4. The crossing wires belong to lane units that lie on both sides
of a group, many of them scan links between two flops of one unit: the GELU
lanes on both sides of the row buffers, and the exponential and probability
lanes on both sides of gamma, beta and the exponential buffer. In the
4-lane block the lanes were free to stay clear of the groups.

The plan puts the GELU lanes west of the row buffers, but in bands 1, 2, 5
and 6 a lane region west of them has about 275 um2 of rows besides the
channel in front of the memory pins, against 522 um2 of cells in a GELU
lane, so a GELU lane there can keep to one side only east of the row
buffers. That changes the plan's order of units, so we leave it for a
reviewed change of the plan.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Logic
     - 65,894
     - 7,487
   * - Flops (13,147 scan flops and 4 synchronizer flops)
     - 13,151
     - 4,811
   * - Hold buffers
     - 6,415
     - 513
   * - Repair buffers and inverters
     - 3,993
     - 308
   * - Clock tree buffers, memory clock drivers included
     - 1,156
     - 231
   * - Clock gates
     - 280
     - 74
   * - Spare cells (101 flops)
     - 861
     - 94
   * - Port buffers
     - 318
     - 27
   * - All, fill, taps and memories aside
     - 92,068
     - 13,544

The cells and memories fill 56.5% of the core. The SLVT share is 12.8% of
92,068 cells (``scripts/vt_share.py``, limit 35%).

The hold buffers at FF by class (``scripts/hold_classes.tcl``): 3,080 on
scan links, 1,369 on register paths, 1,068 on memory inputs, 590 behind
input ports and 308 in mixed chains and other classes. The 4-lane release
has 3,679 in all, 1,623 of them on memory inputs. The scan links cost the
most: 2,412 of their 2,863 endpoints lie between 0 and 20 ps without
buffers, inside the 20 ps hold margin, with a median capture clock 11 ps
after the launch clock.

Power and IR drop
-----------------

Sign-off's power and IR checks on the workload at TT passed::

    PASS  power        4 of 4 items passed, 615 s
    PASS  ir           2 of 2 items passed, 822 s
    figures: power_mw=45.132

.. list-table::
   :header-rows: 1

   * - Figure
     - 4-lane release
     - This run
   * - Power on the workload (mW)
     - 35.6
     - 45.1
   * - of it logic and clock tree (mW)
     - 9.8
     - 16.9
   * - Static drop, VDD and VSS
     - 1.07%, 1.02%
     - 1.11%, 1.08%

The 4-lane grid holds the drop within 3% at the 8-lane power, as the plan's
derivation expected. The memories have a typical view only, so the power,
the drop and every path through a memory are estimates.

What was not run
----------------

The whole sign-off was not run: the bench on the netlists, coverage,
mutants, DRC and LVS decks, crossings, the frozen and release checks were
left out. The project's own checks on this layout (full scan, scan shift,
the four-state runs) are not part of this run. The equivalence check covers
the placed netlist (run 025), not the routed one. Global routing has the
6-edge overflow above.

Two earlier passes, on run 025's steps 3 (the RTL of 040e689) and 4,
reached detailed routing with the same picture: 5 and 6 edges one track
over on M6 at the same memory edges, 0 violations after detailed routing.
On step 4 the sign-off figures were +15.6 ps of setup at SS, +15.7 ps of
hold at FF, 311.1 ps of insertion and 68.4 ps of skew, and a drop of 1.12%.
Their databases were replaced by this run.
