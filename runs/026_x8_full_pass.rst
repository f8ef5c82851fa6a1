Run 026: first full pass of the eight-lane derivative
=====================================================

The placement of run 025 (step 4: the RTL of 5775412, flow files of commit
3336627, 239.76 by 119.88 um) went on through the clock tree, global and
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
     - +15.6
     - +25.6
   * - func, TT
     - +222.7
     - +22.0
   * - func, FF
     - +294.4
     - +15.7
   * - shift, SS
     - +142.6
     - +25.6
   * - shift, TT
     - +281.7
     - +22.0
   * - shift, FF
     - +352.1
     - +15.7

::

    PASS  electrical   13 of 13 items passed, 548 s
    PASS  slack        36 of 36 items passed, 549 s
    figures: period_ns=1 setup_slack_ns=0.015649 hold_slack_ns=0.01574

The worst setup path at SS runs inside the row statistics, from a partial
square (``u_row_stats.g_square[6].low_low[9]``) to the squares register
(``squares[215]``). The worst hold path at FF is a scan link from the row
statistics into a GELU lane. The flow's own final report read +11.3 ps of
setup at SS, and the stage figures were +16.9 ps after the clock tree and
+11.2 ps after global routing, each with TNS 0. No port path is near its
budget: the worst output has 262 ps in hand at SS (``in_ready``).

Clock tree
----------

Our clock report (``scripts/clock_report.tcl``) counts every flop and
memory clock pin, with the SDC's derates, on the extracted parasitics::

    func   SS     clk    12597     14   276    1040     311.1     242.7     68.4   242.7-311.1   137.0-233.5   96.8   none
    func   SS     hclk     655      2     4      58     212.4     168.4     44.0   168.4-209.1     56.6-94.1  160.0   none
    CLOCK TREE PASS: 0 over a limit, 0 not measured

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Earliest (ps)
     - Skew (ps)
   * - ``clk``, SS
     - 311.1 (limit 350)
     - 242.7
     - 68.4 (limit 80)
   * - ``clk``, TT
     - 228.2
     - 176.6
     - 51.7
   * - ``clk``, FF
     - 182.1
     - 140.0
     - 42.2
   * - ``hclk``, SS
     - 212.4
     - 168.4
     - 44.0

The latest clock pin is the write clock of row buffer A's lower memory,
and the latest flops are the row statistics' max tree at 298.9 ps. The
earliest are memory read clocks, which the memory clock script puts ahead
of their launch registers on purpose. Over the registers alone the builder
reported 253 to 290 ps. Insertion grew by 46 ps against the 4-lane block's
265 ps, against the plan's 30 ps, and leaves 39 ps under the limit. The
largest slew on the ``clk`` tree is 97 ps at SS, on a memory request gate's
output (``u_row_buffer_a.u_sram_lo``). The constraints set no slew limit on
clock paths.

Routing
-------

Global routing used 26.7% of the resources and M6 most (40%). It ended
with 6 gcell edges one track over their adjusted capacity, all on M6 and
all with free tracks, so the target of no overflow is not met. The first
global route had 32 such edges. Detailed routing converged to 0 violations,
with 545,841 um of wire.

All 6 edges lie in the gcells just over the pin edge of a west-facing
memory (row buffer A at x 35.4 um, gamma at x 187 um), in bands 1 and 6.
Those memories block M1 to M4, so every wire that crosses a memory group
goes over it on M6, and at the pin edge it meets the memory's own pin
wires on M4. The crossing wires belong to lane units that lie on both sides
of a group: the GELU lanes on both sides of the row buffers, and
probability lane 1 on both sides of gamma and the exponential buffer. In
the 4-lane block the lanes were free to stay clear of the groups. Keeping
each GELU lane of bands 1, 2, 5 and 6 on one side of the row buffers would
change the plan's order of units in those bands, so we leave it for a
reviewed change of the plan.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Logic
     - 65,887
     - 7,486
   * - Flops (13,147 scan flops and 4 synchronizer flops)
     - 13,151
     - 4,808
   * - Hold buffers
     - 7,024
     - 560
   * - Repair buffers and inverters
     - 4,013
     - 306
   * - Clock tree buffers, memory clock drivers included
     - 1,098
     - 228
   * - Clock gates
     - 280
     - 74
   * - Spare cells (101 flops)
     - 861
     - 94
   * - Port buffers
     - 318
     - 25
   * - All, fill, taps and memories aside
     - 92,632
     - 13,582

The cells and memories fill 56.6% of the core. The SLVT share is 12.5% of
92,632 cells (``scripts/vt_share.py``, limit 35%).

The hold buffers at FF by class (``scripts/hold_classes.tcl``): 3,040 on
scan links, 1,432 on register paths, 1,525 on memory inputs, 731 behind
input ports and 296 in mixed chains and other classes. The 4-lane release
has 3,679 in all, 1,623 of them on memory inputs. The scan links cost the
most: 2,498 of their 2,882 endpoints lie between 0 and 20 ps without
buffers, inside the 20 ps hold margin, with a median capture clock 10 ps
after the launch clock.

Power and IR drop
-----------------

Sign-off's power and IR checks on the workload at TT passed::

    PASS  power        4 of 4 items passed, 552 s
    PASS  ir           2 of 2 items passed, 757 s
    figures: power_mw=45.11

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
     - 1.12%, 1.09%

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

An earlier pass on the RTL of 040e689 (run 025, step 3) reached detailed
routing with the same picture: 5 edges one track over on M6 at the same
memory edges, 0 violations after detailed routing. Its database was
replaced by this run.
