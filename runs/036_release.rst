Run 036: release 2.0, make signoff on a clean checkout
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
7096f65 with an empty build folder. It rebuilt release 1.2's layout to
GDS, applied ECO 1 and then ECO 2, built the eight-lane derivative to GDS,
compared the released line's md5 sums, and ran the sign-off command and the
project's own checks on all four layouts, the derivative's hand-off views
and their checks included. It took 160 minutes, beside a CI run on another
clone of the same commit (21.2 minutes, passed). Commit e57b160 adds the
rows that ``--record`` wrote to ``runs/signoff.csv`` and nothing else, and it
is release 2.0.

::

    build/flow/synth/merlin_nlu.v: OK
    build/flow/results/asap7/merlin_nlu/base/6_final.def: OK
    build/eco1/synth/merlin_nlu.v: OK
    build/flow/results/asap7/merlin_nlu/eco1/6_final.def: OK
    build/flow/results/asap7/merlin_nlu/eco2/6_final.def: OK
    global routing: 0 gcell edges over capacity on M1 to M7
    SIGNOFF PASS merlin_nlu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_x8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no locked copy beside it, so the lock check had nothing to
compare; in the working checkout ``signoff lock`` passes. The released
line matched all five md5 sums of ``signoff/released.md5``: release 1.2's
netlist and DEF, ECO 1's reference netlist and the DEFs of releases 1.3 and
1.4, written by gatesyn 0.19.0 and laypnr 0.25.0. The derivative's routed
DEF has the md5 sum ``74a3895d5eacdbc754ba61ea1264f7a5``, the same as run
035's, so run 035's figures are those of this layout.

Then ``signoff run signoff/merlin_nlu_x8.toml -j 4 --release`` ran on the
same build, with the clone moved to e57b160, in 45 minutes:

::

    PASS  mutants      2 of 2 items passed, 2678 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu_x8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release the extra benches do not count, so coverage and mutants read
the main bench alone: 99.8% of lines and 99.2% of branches, 28 of 30
mutants (93.3%, bar 85%) and 20 of 20 in control logic (bar 70%). Its
survivors are mutants 10 and 14, two clock gates' reset rules, which the
assertion bench catches. In this run sign-off proved mutant 3, the lost
reset of the exponential sum's done flag, equivalent to the design, while
the ``make signoff`` run above left the same change as its one survivor
with the extra benches. The goals held: 287, 151 and 128 cycles a row, a
GELU latency of 11, and a die of 28,742 um2 within the locked 28,742 to
28,743.

The derivative
--------------

Sign-off figures (ps), both modes, 5% OCV, extracted parasitics. TNS is 0
in every mode and corner.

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

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - This run
   * - Gcell edges over capacity after global routing
     - 21 (M6)
     - 0
   * - ``clk`` insertion and skew at SS, every clock pin (our report)
     - 317.9 and 72.1 ps
     - 326.2 and 71.1 ps
   * - ``hclk`` insertion and skew at SS
     - 218.0 and 33.8 ps
     - 214.8 and 37.7 ps
   * - Hold buffers (on scan links)
     - 5,955 (3,017)
     - 4,199 (1,047)
   * - Placed cells
     - 91,726
     - 89,257
   * - Cell area (sign-off)
     - 13,502 um2
     - 13,329 um2
   * - Wire
     - 552,168 um
     - 528,760 um
   * - Power on the workload at TT (estimate)
     - 45.1 mW
     - 44.8 mW
   * - of it logic and clock tree
     - 16.9 mW
     - 16.6 mW
   * - Static drop, worst rail (estimate)
     - 1.07%
     - 0.99% (``VSS``, 6.97 mV)
   * - SLVT share
     - 11.0%
     - 11.8%

The latest ``clk`` pin at SS is a configuration copy register of GELU lane
4 (326.2 ps) and the earliest the write clock of buffer A's upper macro
(255.1 ps). The placed cells are 65,460 of logic, 13,151 flops, 4,199 hold
buffers, 3,835 repair buffers, 1,149 clock tree buffers with the memory
clock drivers, 863 spare cells, 320 port buffers and 280 clock gates; run
029's, counted the same way, were 65,169, 13,151, 5,955, 4,831, 1,160,
861, 319 and 280.

Our checks on the derivative, all passing::

    FULL SCAN PASS
    SCAN SHIFT PASS: 32 chains
    CLOCK TREE PASS: 0 over a limit, 0 not measured
    SLVT SHARE PASS: 11.8% of cells, limit 35%
    XPROP PASS: control outputs known from the end of reset to 171.0 ns, over a commit and 8 output beats
    2808 arcs compared, largest difference -1.49 ps (scan_in[22] setup fall against clk at 20 ps slew)   SS
    2808 arcs compared, largest difference -1.50 ps (scan_in[22] setup rise against clk at 20 ps slew)   TT
    2808 arcs compared, largest difference -1.51 ps (scan_in[22] setup fall against clk at 20 ps slew)   FF
    19 passed, 0 failed                                                                             pin bands
    SPARE REPORT PASS: 863 spare cells, 0 used, every input connected

The floorplan check passed 34 of 34 (52.0% at the floorplan), the four
state runs passed on the RTL and the layout netlist, and the four extra
benches passed on the synthesized and the layout netlists, where the
checkers bound into the lane, tree and sum modules find nothing to bind to
and the runs check the ports. The views are in ``build/x8/views`` of the
run's build: GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, pin
placement file, netlist, SDC of both modes and the description of all 32
chains.

The bench at 8 lanes gave 287, 151 and 128 cycles a row and a GELU latency
of 11. Coverage was 99.8% of lines and 99.2% of branches, and the mutants
29 of 30 and 20 of 20, with mutant 3 the survivor (run 032).

Release 1.4
-----------

The three 4-lane configurations signed off as in run 029, and every own
check passed on their layouts, release 1.3's full-scan check failing as
required on the ``TABLE`` flop alone. Their DEFs are those of run 023.

Not run
-------

The top's flat timing across four copies was not run. The release bars of
release 1.4 were not run again, since its layout did not change.
