Run 041: the grade's layout at 0.909 ns
=======================================

The grade was laid out on the derivative's floorplan, placement, scan and
clock scripts with ``clk`` at 0.909 ns, and each step was judged at global
routing with ``make x8-1100-grt`` (about five minutes). Steps D to F ran
in copies of the checkout, E and F side by side. The release candidate is
step F built to GDS with ``make x8-1100-gds`` from commit 1cd65c8 and
signed off in a run of its own (below).

Steps
-----

Slack is the flow's own estimate at SS after each stage's repair, against
0.909 ns. Placed timing is taken before the clock tree, where the limit is
-45 ps (5% of the period).

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Placed (ps)
     - Tree (ps)
     - Global route (ps)
     - Edges over capacity, first route / after repair
     - Demand (tracks)
   * - A
     - the derivative's settings with the grade's constraints
     - +10.8
     - +10.7
     - +12.4
     - 3 / 1, M2 and M4 at mid-height (x 81.5 and 65.6 um)
     - 985,949
   * - B
     - A with the placer aiming at 85% of routing capacity, not 90%
     - +16.0
     - +11.8
     - +9.7
     - 2 / 2, M4 at mid-height (x 49.6 um)
     - 1,002,554
   * - C
     - A with the scalar unit's logic padded by two sites, not one
     - +15.7
     - +15.5
     - +9.3
     - 0 / 0
     - 997,872
   * - D
     - C with synthesis reading the port budgets (below)
     - +16.9
     - +15.7
     - +10.4
     - 1 / 1, M6 at mid-height (x 66.1 um)
     - 968,662
   * - E
     - D with the placer aiming at 85%
     - +7.5
     - +15.5
     - +9.8
     - 1 / 1
     - 969,548
   * - F
     - D with the channel at mid-height two rows taller on each side
     - +15.3
     - +16.1
     - +8.5
     - 0 / 0
     - 926,655

Every step met the placed limit with room to spare, so the grade needs no
moved stage boundary (specification, section Speed grade at 1.1 GHz). The
repair after placement changed the threshold of about 22,000 cells, most
of them back and forth, and the size of about 4,400. In step F the SLVT
share was 8.0% after global placement and 12.1% after the repair and in
the routed layout. The repair changed the threshold of 27,752 cells there
and the size of 4,735, and most of the threshold changes cancel: net,
3,613 cells became SLVT, 1,218 LVT, and 4,653 fewer are RVT.

Cause of the overflow
---------------------

Every edge over capacity lay in the 10.8 um channel at mid-height, between
the regions of lanes 3 and 4, which holds the scalar unit, the row
statistics and the ports. We listed the nets in each edge. In step A they
were the scalar unit's multiplier array and its schedule registers, and in
step D 18 nets of which 7 ran from a gate of the scalar unit at x 100 to
107 um to its registers ``s1`` and ``s2`` at x 26 to 46 um, 60 to 80 um
along the channel:

::

    _010720_: 3 :: {_149137_(OA332x1_R) 106.542,59.4} {u_nlu.u_scalar.s2\[4\]$_DFF_P_(SDFHx3_R) 32.67,58.05} ...
    _010729_: 3 :: {_156301_(OA332x1_R) 107.784,59.67} {u_nlu.u_scalar.s2\[13\]$_DFF_P_(SDFHx3_R) 31.914,59.13} ...
    comment: capacity:17 usage:18 congestion:1
    bbox = (66.1200, 59.2800) - (66.6900, 59.8500) on Layer -

The repair's larger cells fill the channel more than in release 2.0, and
the placer spreads the scalar unit along it. Padding its logic (C) was
enough for the first netlist. The aim at 85% (B, E) only moved the edge.
Making the channel two rows taller on each side (F) gave the scalar unit
room across the channel instead of along it: no edge over capacity, and
4% less demand than D.

Synthesis and the port budgets
------------------------------

The grade's constraints live in ``constraints/x8_1100/`` and read the
shared ``constraints/interfaces.sdc``. Synthesis lets a constraint file
read only its own folder and the sign-off command's, so up to step C it
warned that it could not read the interface budgets, and 286 port bits had
no delay (run 037 found the warning). Commit 39eb416 lets it read
``constraints/`` as well. The three released netlists rebuilt to the digit
with the change (``make released-check-netlists``). The grade's netlist
went from 80,429 to 83,412 cells, with the synthesis estimate at -73 ps
with ideal clocks and +2 ps with their trees.

Sign-off of the release candidate
---------------------------------

``signoff run signoff/merlin_nlu_x8_1100.toml`` on step F's layout (DEF
md5 d03f23c5051388ab5ad44ebd21492670, commit 1cd65c8 in a copy of the
checkout) passed every check but those that run the bench: 23 passed,
and bench, coverage, mutants and the netlist simulations failed on the
``ahb`` and ``commit`` runs of run 039, while the record check had no row
yet. ``make x8-1100-checks``, ``x8-1100-views``, ``x8-1100-check-liberty``,
``x8-1100-check-views`` and ``x8-1100-hold-report`` passed on the same
layout. make signoff (run 042) rebuilt the same DEF to the digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 036)
     - Grade, step F
   * - Setup, ``func``, SS / TT / FF (ps)
     - +21.1 / +213.3 / +288.7 at 1.0 ns
     - +14.9 / +166.4 / +230.7 at 0.909 ns
   * - Setup, ``shift``, SS / TT / FF (ps)
     - +159.1 / +286.0 / +356.7
     - +58.9 / +195.4 / +268.1
   * - Hold, both modes, SS / TT / FF (ps)
     - +20.5 / +19.0 / +10.6
     - +23.8 / +17.3 / +11.0
   * - TNS
     - 0
     - 0
   * - ``clk`` insertion and skew at SS, every flop and memory clock pin
     - 326.2 ps, 71.1 ps
     - 308.3 ps, 69.2 ps
   * - SLVT share
     - 11.8%
     - 12.1%
   * - Cells placed, synthesized
     - 89,257, 78,990
     - 92,926, 83,404
   * - Hold buffers
     - 4,199
     - 3,954
   * - Power at TT on the workload
     - 44.8 mW
     - 46.7 mW (logic and clock tree 18.0 mW)
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.96% / 0.99%
     - 1.25% / 1.20%
   * - Liberty models, largest difference at SS / TT / FF
     - -1.49 / -1.50 / -1.51 ps
     - -1.84 / -1.84 / -1.84 ps
   * - Wire length
     - 528,760 um
     - 523,830 um
   * - DRC, LVS, routing
     - 0, pass, 0
     - 0, pass, 0

The shift mode's setup slack fell from +159 to +59 ps because the scan
inputs are bounded by the crossing bound of one core period, 909 ps
(``scan_in[11]`` into ``u_config_sync.held_reg[21]`` through four hold
buffers). Memory paths, all estimates on the typical view, have at least
+523 ps into a macro and +577 ps out of one at SS.

Hold buffers by class at FF, from ``make x8-1100-hold-report``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0
     - Grade
   * - scan links
     - 1,047
     - 1,066
   * - input ports to scan
     - 121
     - 129
   * - register paths
     - 1,205
     - 987
   * - memory inputs
     - 1,392
     - 1,348
   * - input ports to registers and logic
     - 393
     - 394
   * - mixed
     - 26
     - 18
   * - other
     - 15
     - 12
   * - total
     - 4,199
     - 3,954

The memory inputs keep their count. Their 1,029 chains have a median of
6.7 ps between the launch and the capture clock, so the buffers are not
there for skew: the memory model asks 50 ps of hold at every input, and
each input fed straight from its register needs about that much delay at
FF. The grade's layout does not change that cause, and neither does the
period. The register paths need 218 fewer buffers than in release 2.0. We have
not looked into why.

Not run
-------

Steps A, B, D and E were not routed. Step C was routed and signed off
(with the same bench failures, setup and hold met) and its views are run
040's. No step moved a register. The hold gap of run 031
was not measured again at 0.909 ns, because hold does not depend on the
period and the margin of 14 ps is the derivative's.
