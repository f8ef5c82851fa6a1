Run 045: stream ports at the reset entry edge, synchronizer pairs in the chains
==============================================================================

Two faults reached every released layout (1.4, 2.0 and 2.1). The stream
ports took and gave a beat on the edge after the core entered reset, and
the scan reorders after the clock tree split every synchronizer pair. Both
are mended, and the three blocks were laid out again from the mended RTL
and flow. The 4-lane layout is now a full run of release 1.4's function
(the RTL with the ``TABLE`` flag), so the metal-only ECOs on release 1.2's
database are no longer built.

Stream ports at the entry edge
------------------------------

``in_ready`` and ``out_valid`` were flops cleared by the synchronized core
reset. That reset is asserted on the second rising ``clk`` edge after
``rst_n`` falls (the entry edge), so both flops cleared one edge later, and
on that edge a beat was taken and dropped and an output beat of a dropped
row left. Both outputs are now the flop ANDed with the synchronized reset.

The new extra bench (``tests/reset_entry_tb.sv``) resets the core ten times
in a GELU stream with both ports high, at ten phases of the pin against
``clk``. On the RTL of commit 580e15d it fails at every level::

    ERROR 177.510 ns (clk 178): phase 0.04, edge 3 after rst_n fell (the edge after the entry edge): in_ready 1, so an input beat is taken
    ERROR 177.510 ns (clk 178): phase 0.04, edge 3 after rst_n fell (the edge after the entry edge): out_valid 1, so an output beat leaves

.. list-table::
   :header-rows: 1

   * - Level
     - Before the mend
     - After
   * - ``merlin_nlu``, 1.0 ns
     - 20 errors, 262 beats in (252 expected)
     - pass, 96 checks
   * - ``merlin_nlu_x8``, 1.0 ns
     - 20 errors, 337 beats in (327 expected)
     - pass, 96 checks
   * - ``merlin_nlu_x8_1100``, 0.909 ns
     - 20 errors
     - pass, 95 checks

It also passed from random start states (seeds 1 to 3), in the four-state
simulator at 8 lanes, and on the synthesized netlists. A copy with
``in_ready`` held high through the reset failed on every edge in reset.

Synchronizer pairs in the chains
--------------------------------

The follower search (``flow/scan.tcl``) returned a flop only when the
first flop's output had exactly one input load. After the stitch every
flop's output also drives the next scan input, so the search found no
follower and both reorders after the tree moved single flops. The new
check (``scripts/check_sync_pairs.py``, ``make sync-pairs``) reads the
chain description and the netlist of a layout. On the released layouts, as
make rebuilt them at commit 580e15d to their released md5 sums:

.. list-table::
   :header-rows: 1

   * - Release
     - Pairs on the chains
     - Split
     - A first stage ending a chain
   * - 1.4 (ECO 2's database)
     - 10
     - 10
     - none
   * - 2.0
     - 10
     - 10
     - none
   * - 2.1
     - 10
     - 7
     - none

Every split first stage drove a scan link to a flop of another unit, with
that link's hold buffers, from its possibly metastable output. None drove
a scan output buffer. The two reset synchronizers are off the chains.

With the scan links left out of the search, the reorders kept every flop
together with the flops that it alone feeds, as the stitch does. That ties
a pipeline stage's flops across the stages' own clock gates, and 780 of
the 787 multi-flop units at 8 lanes spanned two leaves. A first try of a
leaf-following order (a chain goes on with the leaf where a unit ends) won
back only 200 to 250 links. The reorders now pair only a flop whose data
comes from a flop on the other clock with the flop that alone takes its
output, and every other flop moves alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Released
     - Every unit kept
     - Synchronizer pairs only
   * - 4 lanes: links within a leaf
     - 7,193 of 8,475
     - 6,546 of 8,476
     - 7,447 of 8,476
   * - 4 lanes: hold buffers
     - 3,679
     - 4,229
     - 3,820
   * - 8 lanes: links within a leaf
     - 12,445 of 13,218
     - 10,461 of 13,217
     - 12,461 of 13,217
   * - grade: links within a leaf
     - 12,491 of 13,220
     - 10,437 of 13,218
     - 12,413 of 13,218

Every pair is whole on the three new layouts (``SYNC PAIRS PASS: 12
synchronizers, 10 on the chains, 0 split``).

Layout steps
------------

Each step was judged at global routing. Demand is the tracks that global
routing used, and slack the flow's estimate at SS after global routing's
repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Eight-lane block
     - Grade
   * - A: every unit kept, released padding (one site, two in the grade)
     - 1 edge over on M2 at (81.5, 59.9) um, in the scalar unit's
       multiplier; 975,311 tracks
     - 1 edge over on M2 at (53.0, 55.9) um, scalar unit; 962,158 tracks
   * - B: A with two sites (8 lanes) and three sites (grade)
     - 1 edge over on M6 at (51.9, 29.6) um, at row buffer B's pins;
       +10.3 ps
     - none over; +14.2 ps
   * - B': A with the placer aiming at 85% of capacity (grade)
     -
     - 1 edge over, 6 tracks; +11.0 ps
   * - C: A with the leaf-following order
     - 2 edges over (M2, M6) with one site, none with two; +10.1 and
       +10.0 ps
     - 1 edge over on M2 at (71.3, 50.7) um in lane 3's GELU multiplier,
       with three sites; +10.2 ps
   * - D: synchronizer pairs only, leaf-following order
     - 1 edge over on M6 at (82.1, 59.3) um, scalar unit, with one site;
       none with two, 963,977 tracks, +14.2 ps
     - none over with two sites, 955,126 tracks, +9.8 ps (and with three)

The layouts are step D, the eight-lane block with two sites of padding on
the scalar unit's logic, as the grade already had, and the grade with its
released settings. A rerun of the grade after the eight-lane padding
changed gave the same DEF. The flow's own figures on the routed layouts
were, at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Cells in the DEF
   * - 4 lanes
     - +18.6
     - +14.8
     - 3,820
     - 117,962
   * - 8 lanes
     - +17.0
     - +11.1
     - 3,746 (4,199 released)
     -
   * - grade
     - +10.0
     - +11.3
     - 3,870 (3,954 released)
     -
