Merlin-NLU release notes
========================

Merlin-NLU has been released as the 4-lane block ``merlin_nlu`` (releases
1.0 to 1.5) and as the eight-lane block ``merlin_nlu_x8`` (releases 2.0 and
2.2). Releases 2.1 and 2.3 are the eight-lane block's 1.1 GHz grade
``merlin_nlu_x8_1100``. Releases 1.3 and 1.4 were metal-only changes (ECO 1
and ECO 2) of release 1.2's routed database, and their scripts run at
commit 580e15d. Releases 1.5, 2.2 and 2.3 are full layouts of one ``rtl/``.
Run numbers refer to the records in ``runs/``.

Releases 1.5, 2.2 and 2.3
-------------------------

Releases 1.5, 2.2 and 2.3 are the 4-lane block, the eight-lane block and
the 1.1 GHz grade laid out again from one ``rtl/``, with two faults mended
that every earlier release had. They are signed off at commit 795da78
(run 046).

* The stream ports took and gave a beat on the edge after the core entered
  reset. ``in_ready`` and ``out_valid`` were flops that the synchronized
  reset cleared one edge after it was asserted, so a beat offered then was
  taken and dropped, and an output beat of a dropped row left. Both are now
  the flop ANDed with the synchronized reset. A new extra bench of every
  level resets the core in mid-traffic at ten phases and fails on the RTL
  of release 2.1 with 20 errors at each level (run 045).
* The scan reorders after the clock tree split every synchronizer pair of
  releases 1.4 and 2.0 and seven of the ten in release 2.1, so a first
  stage drove a scan link to another flop from its possibly metastable
  output. The follower search counted the scan links as loads. The
  reorders now keep each first stage in front of its second stage and move
  every other flop alone, and a new check on the chain description of each
  layout holds every pair whole (run 045).

The 4-lane block is a full layout of release 1.4's function: the
``TABLE`` flag, which ECO 1 added by a metal-only change, is now part of
the AHB slave in ``rtl/``, and its flop is on an ``hclk`` chain from the
stitch. The metal-only line (release 1.2's database with ECO 1 and ECO 2)
is no longer built, and its scripts (``eco/eco1.mk``, ``eco/eco2.mk``,
``flow/eco1.tcl``, ``flow/eco2.tcl``, ``eco/eco1_rtl.patch``) run at commit
580e15d. The eight-lane block pads its scalar unit's logic by two sites,
as the grade does, after global routing ended a track over capacity there
with one. Function, ports, pins, outline, cycle counts and the grade's
period are unchanged. `layout.png <layout.png>`_, `x8_layout.png
<x8_layout.png>`_ and `x8_1100_layout.png <x8_1100_layout.png>`_ show the
three layouts.

Results
~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
795da78 ended SIGNOFF PASS for all three configurations with every own
check passing, and it rebuilt the six released md5 sums (run 046). The
figures, at SS unless a corner is named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 2.2
     - Release 2.3
   * - Setup slack, ``func``
     - +28.6 ps (1.4: +20.0)
     - +26.8 ps (2.0: +21.1)
     - +15.1 ps (2.1: +14.9)
   * - Hold slack at FF
     - +13.3 ps (+13.1)
     - +2.4 ps (+10.6), on two AHB write-data inputs
     - +12.0 ps (+11.0)
   * - ``clk`` insertion and skew
     - 281.2 and 61.7 ps (264.8 and 45.1)
     - 324.5 and 60.0 ps (326.2 and 71.1)
     - 319.3 and 66.5 ps (308.3 and 69.2)
   * - Hold buffers
     - 3,820
     - 3,746 (4,199)
     - 3,870 (3,954)
   * - Placed and synthesized cells
     - 54,607 and 47,355
     - 89,026 and 79,390
     - 93,091 and 83,312
   * - SLVT share
     - 10.2% (13.2%)
     - 10.4% (11.8%)
     - 11.7% (12.1%)
   * - Workload power at TT, static drop (estimates)
     - 35.5 mW, 1.06%
     - 44.8 mW, 1.00%
     - 47.0 mW at 1.1 GHz, 1.22%
   * - Liberty port arcs against the block
     - within 5.80 ps
     - within 1.43 ps
     - within 1.96 ps
   * - Mutants at the release bars, main bench alone
     - 29 of 30, 17 of 20 in control logic
     - 28 of 30, 20 of 20
     - 28 of 30 (2.1: 27 of 30), 20 of 20

Coverage is 99.6% of lines and 99.5% of branches at 4 lanes and 99.8% and
99.2% at 8 lanes. The cycle counts, the pin bands and the pin file are
those of releases 1.4 and 2.0. The 4-lane block's larger arc difference is
the hold of ``in_valid``, and the eight-lane block's least hold slack is on
``ahb_hwdata[30]`` and ``[25]`` into the gamma memory's write data register
(+2.5 and +3.6 ps at FF in ``func``), which the limit of 0 allows.

Release 2.1
-----------

Release 2.1 is the 1.1 GHz grade ``merlin_nlu_x8_1100``: release 2.0's
function, ports, cycle behaviour and outline at a ``clk`` period of 0.909
ns, so the top can take either macro into the same column of four. It is
signed off at commit 16f45d7 (run 044).

Design
~~~~~~

The grade's top (``rtl/x8_1100/merlin_nlu_x8_1100.sv``) is release 2.0's
under its own name, and its RTL below the top is release 2.0's, register
for register. Its constraints (``constraints/x8_1100/``) set ``clk`` to
909 ps and bound the crossings and asynchronous inputs at one period. Its
layout (``flow/x8_1100/``) runs the derivative's floorplan, placement,
scan and clock scripts, with the scalar unit's logic padded by two sites
and the channel at mid-height two rows taller on each side. Release 2.0's
RTL, constraints and flow settings are unchanged, and its synthesized
netlist and routed DEF joined the released line's md5 sums.

Release 2.0 at 0.909 ns missed by 69.9 ps on 1,330 register paths, 980
of them lane multipliers (run 037). The plan closed them by threshold
swaps and sizing rather than moved stage boundaries, because the GELU lane
must keep exactly 11 cycles, softmax and layer norm 287 and 151 cycles a
row, and the 32 fixed scan pairs leave little room. The layout's repair
did so with the SLVT share at 12.1% (run 041). A reviewer with no part in
the plan found one serious and seven minor faults of its text, G4 to G11,
all fixed in the specification without a change of the layout.

Results
~~~~~~~

Release 2.1 is run 041's release candidate (DEF md5 d03f23c5...), which
make signoff rebuilt to the digit at the release commit 16f45d7 (run 044).
Its sign-off run there gave the same figures as run 041:

* setup at 0.909 ns +14.9 / +166.4 / +230.7 ps at SS / TT / FF in
  ``func``, +58.9 / +195.4 / +268.1 ps in ``shift``; hold +23.8 / +17.3 /
  +11.0 ps in both modes; TNS 0
* ``clk`` insertion 308.3 ps and skew 69.2 ps at SS over every flop and
  memory clock pin, the latest at the exponential buffer's read address
  registers and the earliest at buffer B's upper write clock
* 92,926 placed cells, 83,404 synthesized, SLVT 12.1%
* 3,954 hold buffers, 1,348 of them on memory inputs (release 2.0: 4,199
  and 1,392), because the memory model asks 50 ps of hold at each input
* 46.7 mW at TT on the workload at 1.1 GHz, static drop 1.25% on ``VDD``
  and 1.20% on ``VSS`` (estimates)
* Liberty models within 1.84 ps of the block's own timing at SS, TT and
  FF; pin bands 19 of 19; the pin file equal to release 2.0's apart from
  the design name
* 287, 151 and 128 cycles a row and a GELU latency of 11 on the workload;
  DRC 0, LVS pass, routing clean
* on the RTL, the output ports of the grade and release 2.0 agree cycle for
  cycle on all eleven bench runs at 1.0 ns and at 0.909 ns (runs 038 and
  043)
* all eleven bench runs at 0.909 ns on the RTL and 22 of 22 on the two
  netlists, and the extra benches 22 of 22 on the netlists; coverage 99.8%
  of lines and 99.2% of branches; 29 of 30 mutants and 20 of 20 in control
  logic, as release 2.0, with mutant 3 the survivor (run 044); at the
  release bars, where the extra benches do not count, 27 of 30 (90.0%),
  one fewer than release 2.0, because the proof that mutant 3 is
  equivalent did not finish

The bench's correction
~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the bench at the grade's period, and two of the locked
bench's eleven runs fail there, on release 2.0's RTL exactly as on the
grade's (run 039). In the ``ahb`` run the bench writes ``CTRL`` twice back
to back, clearing and setting ``LOAD``, and marks the input open only when
both writes have ended, while the core may take a beat as soon as it has
seen the clear through its synchronizer, as the interface document's load
window allows. The same race fails at six periods between 1.002 and 1.054
ns too. In the ``commit`` run each of eight commits costs about 80 ns of
bus traffic, which is 88 ``clk`` cycles at 0.909 ns instead of 80, so the
fifty GELU rows of the run's third block are gone before its eighth
commit, below about 0.95 ns.

The grade's bench therefore starts from the locked bench with a
correction of its own (``tb/clock_ratio.patch``, run 043), ahead of ECO
1's and the derivative's bench patches and the module name. The ``ahb``
run ends its mark on the third ``clk`` edge after the clearing write, and
the ``commit`` run holds the stream at the next position while the next
set is written and then stops at that position of the following row. Both
runs then pass at 112 periods from 0.880 to 1.100 ns, on the grade and on
release 2.0's RTL, and the output ports of the two designs agree cycle for
cycle on every run. Three deliberate faults show that the corrected runs
still fail a core that takes a beat inside its load window, applies a
commit inside a row or reopens before its synchronizer. A reviewer with
no part in the correction worked both failing cases and the faults
through it, and its cases C1 to C14 are in the design review. The locked
bench, which releases 1.2 to 2.0 keep, is unchanged, and the correction
waits to join the lock.

Release 2.0
-----------

Release 2.0 is the eight-lane block ``merlin_nlu_x8``, commit e57b160. It
is the same design at the planned 8 lanes, in an outline of its own, so it
meets the throughput of the requirements as written: 287, 151 and 128
cycles a row against 300, 160 and 128, with a GELU latency of 11 cycles.

Design
~~~~~~

The top ``merlin_nlu_x8`` (``rtl/x8/merlin_nlu_x8.sv``) instantiates
``merlin_nlu`` with ``LANES`` at 8 and 32 scan chains. Its sources are
release 1.4's, that is the RTL with ECO 1's patch applied to a copy. The
8-lane changes are branches that only ``LANES`` at 8 takes:

* configuration copies in every lane
* registers around the scalar unit's multiplier
* a reset bypass built of kit cells

The RTL was frozen at commit 5775412 and has changed once since (cdda0c4,
the reset fix of run 028). The outline fixed at that freeze, 239.76 by
119.88 um, is a goal of the locked limits.

The layout lives in ``flow/x8/`` and reuses the 4-lane scripts where they
serve. Lane regions hold each lane in its band. In the four bands that the
memory groups cross, every lane unit stays on one side of each group. The
row buffers' registers sit in columns beside their pin edges. Spare flops
are on the scan chains, the chains are gathered by clock leaf after the
tree, and hold repair uses a margin of 14 ps measured against sign-off.
The plan is in the Merlin-NLU specification, section Eight-lane
derivative, and its reviews are in the Merlin-NLU design review (D1 to D5
and X1 to X5 for the plan, U1 to U8 for the change of unit order). Its
runs are 024 to 036. `x8_congestion.png <x8_congestion.png>`_ shows the
global route before and after the change of unit order (run 034).

Sign-off
~~~~~~~~

``make signoff`` on a clean clone of commit 7096f65 (run 036) rebuilt the
released line to the digit and ended SIGNOFF PASS for all four
configurations, with every project check passing. ``signoff run
signoff/merlin_nlu_x8.toml --release`` then passed on the same build. The
release commit e57b160 adds only the rows that the run recorded in
``runs/signoff.csv``, and the commits between 7096f65 and it change only
documents and run records. CI passed in 21.2 minutes on a clean clone of
7096f65 with an empty ``HOME``, beside the ``make signoff`` run on the same
machine, and later in 24.1 minutes on commit 2b7e998.

``make signoff`` first rebuilds the 4-lane line. It builds release 1.2's
layout from an empty build folder to GDS, then applies ECO 1 (``make
eco1``: the patches, the reference synthesis of the patched RTL,
``flow/eco1.tcl`` and the final report and GDS of the flow variant
``eco1``) and ECO 2 on ECO 1's database (``make eco2``: ``flow/eco2.tcl``
and the flow variant ``eco2``). For each of the three releases it runs the
whole sign-off command and our own checks and builds the hand-off views
with their checks:

.. list-table::
   :header-rows: 1

   * - Release
     - Views
     - Extra checks
   * - 1.2
     - ``build/views``
     - the hold buffer and exception report
   * - 1.3
     - ``build/views-eco1`` (``make eco1-checks``)
     - ECO 1's equivalence, and the full-scan check, which must fail on the
       ``TABLE`` flop alone
   * - 1.4
     - ``build/views-eco2`` (``make eco2-checks``)
     - the capture test, the slack of the scan links in shift and ECO 2's
       equivalence

Each of these compares its abstract and pin file with the release before
and writes the memories' power split. make then compares the released
line's md5 sums and builds the derivative to GDS (``make x8-gds``), whose
detailed routing starts only once ``make x8-grt-check`` finds no gcell edge
over capacity. On the derivative it runs the whole sign-off configuration,
``make x8-checks`` (full scan without a spare exception, scan shift through
all 32 chains, the four-state runs on the RTL and the layout netlist, the
clock report and the SLVT share), the floorplan check, the hand-off views
into ``build/x8/views`` with the Liberty model check, the pin bands, the
chain description, the fresh read of the views and the spare report
(``make x8-views x8-check-liberty x8-check-views``), the extra benches on
both netlists (``make x8-netlist-benches``) and the memory power split. The
whole run took 160 minutes in run 036. The release bars are applied with
``signoff run signoff/merlin_nlu_x8.toml --release`` for release 2.0 and
``signoff run signoff/merlin_nlu_eco2.toml --release`` for release 1.4.

Figures
~~~~~~~

Every figure is from run 036 unless another run is named.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - State
   * - Setup, ``clk`` 1.0 GHz and ``hclk`` 400 MHz, SS 0.63 V 100 C, 5%
       OCV
     - slack at least 0
     - +21.1 ps (func SS), +159.1 ps (shift SS), TNS 0
     - met
   * - Hold, SS, TT and FF, both modes
     - slack at least 0
     - +20.5, +19.0 and +10.6 ps, TNS 0
     - met
   * - ``clk`` insertion at SS, every flop and memory clock pin
     - at most 350 ps
     - 326.2 ps
     - met
   * - ``clk`` skew at SS, every clock pin
     - at most 80 ps
     - 71.1 ps
     - met
   * - ``hclk`` insertion and skew at SS, every clock pin
     - none set
     - 214.8 ps and 37.7 ps
     - recorded
   * - Static IR drop, each memory at its model's power plus 2.5 mW
     - at most 3% per rail
     - 0.99% on ``VSS``, 0.96% on ``VDD`` (estimate, typical memory view)
     - met
   * - Power on the workload, whole block
     - none set
     - 44.8 mW (estimate), of which logic and clock tree 16.6 mW and the
       specification's count of 2.5 mW a memory 20.0 mW (run 029: 45.1 mW)
     - recorded
   * - SLVT share
     - at most 35% of cells
     - 11.8%
     - met
   * - Cells
     - about 52,000 (limit 104,000)
     - 89,257 placed, 4,199 of them hold buffers, and 78,990 synthesized
     - over the estimate, under the limit
   * - Outline, fixed at the derivative's RTL freeze
     - width twice the height, 52% at the floorplan
     - 239.76 by 119.88 um (28,742 um2), 52.1%
     - met, a locked goal
   * - Scan
     - full scan, at most 500 flops a chain (plan: 450)
     - 32 chains of 320 to 450 flops. Every flop is on a chain, the 101
       spare flops included, except the 4 reset synchronizer flops. All
       chains shift clean.
     - met
   * - Softmax row, 1,024 elements, 8 lanes
     - at most 300 cycles
     - 287
     - met
   * - Layer-norm row, 8 lanes
     - at most 160 cycles
     - 151
     - met
   * - GELU row, 8 lanes
     - at most 128 cycles
     - 128
     - met
   * - GELU latency
     - at most 12 cycles, exactly 11 in the bench
     - 11
     - met
   * - Liberty models at SS, TT and FF against the routed block
     - every port arc within 10 ps
     - largest difference 1.51 ps (``scan_in[22]`` setup, FF)
     - met
   * - Pin bands of the views
     - each lane's outputs in its inputs' track band, inputs west, outputs
       east, bus, clocks and scan south, M7 middle third free
     - 19 of 19 checks pass on the abstract, the pin file and the GDS
     - met
   * - Global routing
     - no gcell edge over capacity before detailed routing
     - 0 on every layer (21 on M6 in run 029)
     - met
   * - DRC, LVS, routing
     - clean
     - 0 DRC, LVS and routing pass
     - met
   * - Whole sign-off command, and its release bars
     - SIGNOFF PASS
     - SIGNOFF PASS with 27 checks when recorded, and ``--release`` SIGNOFF
       PASS with 28 checks including the record (run 036)
     - met

Closed
~~~~~~

* The plan and its two reviews, the RTL and bench at 8 lanes with coverage
  and mutants, the RTL freeze and the outline, which is now a locked goal.
  The layout signed off in run 036 with every project check and the
  release bars passing. Review case S22 covers the reset bypass that
  synthesis folded with a redundant term (run 028).
* Global routing without overflow (runs 034 and 036, 21 gcell edges on M6
  before and none now). Lane units keep to one side of each memory group
  in the four bands that the groups cross, the row buffers' registers sit
  beside their pin edges, logic that other units also use is left free,
  and a 10.8 um channel runs at mid-height. ``make x8-route`` refuses to start
  detailed routing after a global route with an edge over capacity.
* Hold buffers treated at their cause. We measured the gap between the
  flow's hold slack and sign-off's at every endpoint (run 031), set a
  margin of 14 ps from it, and gathered the chains by clock leaf. This took
  the hold buffers from 5,955 to 4,199, and those on scan links from 3,017
  to 1,047 (run 035).
* The hand-off views from the final database, with the Liberty model check
  at SS, TT and FF, the pin bands on a fresh read of the abstract, pin file
  and GDS, the chain description against the netlist, and the extra
  benches on both netlists (runs 033 and 036).
* The released line's md5 check. ``make signoff`` fails unless release
  1.2's netlist and routed DEF, ECO 1's reference netlist and the routed
  DEFs of releases 1.3 and 1.4 rebuild to the digit, and CI compares the
  two netlists (run 027).

Open
~~~~

* One mutant survives, a lost reset of the exponential sum's done flag
  (mutant 3). A fourth extra bench sweeps core resets over the end of pass
  one and fails on a hand-made copy without that reset. Sign-off's mutant
  check runs a flattened copy, however, in which that bench's checker
  binds to nothing, and no port, register, clock gate or scan output there
  can show the fault (run 032, Merlin-NLU verification, section Done flag
  of the exponential sum). In run 036 the ``make signoff`` run left it a
  survivor, and the ``--release`` run proved it equivalent to the design.
* The memory inputs take 1,392 hold buffers, against 900 before the
  registers moved into the columns beside the pins. The memory model asks
  for 50 ps of hold on every input, so each input needs a chain of buffers
  whatever the margin (run 035).
* The hold margin of 14 ps covers the gap measured at FF on one layout. The
  top's flat timing, which can read a block's hold a few ps worse, was not
  run. The integration notes give the block's own hold slack, +10.6 ps at
  FF, for the top to budget.
* The clock leaves 23.8 ps of insertion and 8.9 ps of skew below their
  limits. Nine chains hold the 450 flops that the plan allows, so an ECO
  that adds a flop must use a spare one.
* The checkers that the extra benches bind into the lane, tree and sum
  modules find nothing to bind to in the flattened netlists, where those
  benches check the ports only (run 033).
* Synthesis still estimates a 33 ps miss, which placement and routing
  recover. Its 78,990 cells are half again the requirements' estimate of
  52,000, though under the limit of 104,000.

The items under Open in both lines, at the end, hold for release 2.0 too.

Release 1.4
-----------

Release 1.4, commit e4fbce2, is the released 4-lane block, and it is signed
off. It is release 1.3 with ECO 2, a second metal-only change, which
stitches ECO 1's ``TABLE`` flop into ``hclk`` scan chain 18, so the block
is fully scanned again. Every cell keeps its master and its place. At 4
lanes each stream beat takes two cycles, so the block meets the throughput
only as the requirements restate it for 4 lanes (600, 320 and 256 cycles a
row). At 8 lanes the limits are 300, 160 and 128 cycles, which release 2.0
meets.

Sign-off
~~~~~~~~

``make signoff`` on a clean checkout (run 023, on commit d83af7f, which
differs from the release commit only in ``runs/signoff.csv``) rebuilt
release 1.2's database, applied ECO 1 and ECO 2, and ended SIGNOFF PASS for
all three configurations:

* ``signoff/merlin_nlu.toml`` (release 1.2)
* ``signoff/merlin_nlu_eco1.toml`` (release 1.3)
* ``signoff/merlin_nlu_eco2.toml`` (release 1.4)

Every project check passed on each layout, except that the full-scan check
fails on release 1.3's ``TABLE`` flop alone, as expected. The sign-off
command's release bars passed on the ECO 2 configuration in the same run.

ECO 2
~~~~~

ECO 2 (``flow/eco2.tcl``, run 022) works on release 1.3's routed database.
It puts the ``TABLE`` flop at position 74 of ``hclk`` chain 18 and changes
three pins and four nets on M2 to M6. It takes no spare and adds, removes,
moves or resizes no cell. `eco2_area.png <eco2_area.png>`_ shows the four
rerouted nets.

* The full-scan check passes on release 1.4 and fails on release 1.3 on
  that flop alone.
* The flop is loaded with 1 and 0 through its chain. The capture test
  shows a refused gamma write setting it, an accepted one leaving it clear,
  an idle bus keeping it and an ``ERROR`` write clearing it, all through
  scan.
* The ECO 2 netlist is proved equal to ECO 1's with ``scan_en`` low.
* The script refuses to start without ECO 1 or on a database that already
  carries ECO 2, and ECO 1's script refuses a database that carries ECO 1.
* Review cases S18 to S21 come from the review of ECO 2.
* The hand-off views (GDS, LEF, Liberty at SS, TT and FF, pin placement,
  netlist, SPEF, SDC and the scan chain description) are written from the
  ECO 2 database into ``build/views-eco2`` by ``make eco2-checks``. Their
  abstract and pin file equal those of releases 1.3 and 1.2, and the chain
  description differs from release 1.3's in chain 18 alone.

Figures
~~~~~~~

Every figure is from run 023, the clean rebuild of commit d83af7f with the
whole sign-off command, our own checks and the hand-off views, which
recorded them in ``runs/signoff.csv``. The figures are those of the ECO 2
configuration. Where ECO 2 moved a figure, release 1.3's follows in
brackets. Every other figure is also release 1.3's, and where ECO 1 moved
one, release 1.2's follows it. Power figures are at TT on the workload run
of the testbench.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
     - State
   * - Setup, ``clk`` 1.0 GHz and ``hclk`` 400 MHz, SS 0.63 V 100 C, 5% OCV
     - slack at least 0
     - +20.0 ps (func SS)
     - sign-off
     - met
   * - Hold, SS, TT and FF, both modes
     - slack at least 0
     - +13.1 ps (FF, shift), +14.7 ps (FF, func) [+14.2 and +15.8 ps].
       It is the same path, whose port budget takes another reference
       register (run 022).
     - sign-off
     - met
   * - ``clk`` insertion at SS, every clock pin
     - at most 350 ps
     - 264.8 ps
     - clock report
     - met
   * - ``clk`` skew at SS, every clock pin
     - at most 80 ps
     - 45.1 ps (27.4 ps over the flops alone)
     - clock report, sign-off
     - met
   * - ``hclk`` insertion and skew at SS, every clock pin
     - none set
     - 180.6 ps and 23.6 ps
     - clock report
     - recorded
   * - Static IR drop, each memory at its model's power plus 2.5 mW
     - at most 3% per rail
     - 1.07% ``VDD``, 1.02% ``VSS`` (2.31% and 2.13% in release 1.1)
     - sign-off (estimate, typical memory view)
     - met
   * - Power on the workload, whole block (sign-off's ``power_mw``)
     - at most 52 mW (release 1.2 goal)
     - 35.6 mW (71.0 mW in release 1.1), of which 20.0 mW is the
       specification's count of 2.5 mW a memory
     - sign-off (estimate)
     - met
   * - Power on the workload, the memory model's own, eight macros
     - at most 20 mW (release 1.2 goal)
     - 5.74 mW (40.9 mW in release 1.1), 0.71 to 0.75 mW a macro
     - sign-off, memory power split
     - met
   * - Power on the workload, logic and clock tree
     - none set
     - 9.83 mW (10.10 mW in release 1.1), of which the clock tree 2.38 mW
       (2.52 mW)
     - sign-off
     - recorded
   * - SLVT share
     - at most 35% of cells
     - 13.2%
     - SLVT count
     - met
   * - Liberty models against the routed block
     - within 10 ps
     - 1.51 ps at worst (SS, TT, FF)
     - model check
     - met
   * - Pin bands of the hand-off views, fresh read of the views
     - as planned
     - pass
     - view checks
     - met
   * - Cells
     - about 52,000 (limit 104,000)
     - 54,452 placed, as in release 1.2 (3,679 hold buffers, 582 spare
       cells). The reference synthesis of ECO 1's patched RTL has 47,086
       (46,808).
     - sign-off, hold report
     - met
   * - ECO 1: cells added, removed, moved and resized
     - 0 each (ECO 1 goals)
     - 0, 0, 0 and 0, with 25 nets rerouted on M2 to M6
     - sign-off frozen check
     - met
   * - ECO 1: ports, pins and their order, outline, placement, base layers
       with filler cells, clock tree, supply layers M8 and M9
     - unchanged
     - unchanged, and the abstract and pin placement file equal release
       1.2's
     - sign-off frozen check, view comparison
     - met
   * - ECO 2: cells added, removed, moved and resized
     - 0 each (ECO 2 goals)
     - 0, 0, 0 and 0, with 4 nets rerouted on M2 to M6 [25 in ECO 1]
     - sign-off frozen check
     - met
   * - ECO 2: ports, pins and their order, outline, placement, base layers
       with filler cells, clock tree, supply layers M8 and M9
     - unchanged against release 1.3
     - unchanged, and the abstract and pin placement file equal release
       1.3's
     - sign-off frozen check, view comparison
     - met
   * - Free spare gates and flops
     - none set
     - 522 (530 in release 1.2), of which ECO 2 takes none
     - spare cell report
     - recorded
   * - ECO 2: routed netlist against ECO 1's, ``scan_en`` at 0
     - equivalent
     - proved
     - equivalence check
     - met
   * - ECO 1: routed netlist against the patched RTL
     - equivalent
     - proved in two steps through the patched RTL's synthesis
     - equivalence check, sign-off
     - met
   * - Lanes
     - 4 to 8
     - 4, the count nearest the cell estimate
     - run 001
     - set
   * - Outline, fixed at RTL freeze
     - 19,317 to 19,318 um2
     - 196.56 by 98.28 um, 51.7% utilization at the floorplan
     - sign-off, floorplan check
     - met
   * - Scan
     - full scan, at most 500 flops a chain
     - 24 chains of at most 359 flops. Every flop is on a chain except the
       61 unused spare flops and the 4 reset synchronizer flops. The
       ``TABLE`` flop is flop 74 of chain 18 (315 flops) [off the chains].
       All chains shift clean, and the capture test sets and keeps the
       flag through scan.
     - full-scan check, scan shift and capture runs
     - met
   * - Softmax row, 1,024 elements, 4 lanes
     - at most 600 cycles
     - 537
     - bench workload
     - met
   * - Layer-norm row, 4 lanes
     - at most 320 cycles
     - 273
     - bench workload
     - met
   * - GELU row, 4 lanes
     - at most 256 cycles
     - 256
     - bench workload
     - met
   * - GELU latency
     - at most 12 cycles
     - 12
     - bench workload
     - met
   * - DRC, LVS, routing, antennas
     - clean
     - 0 DRC, LVS and routing pass, no antenna rules in the kit
     - sign-off
     - met

Release 1.3
-----------

Release 1.3, commit a806149 (runs 020 and 021), is release 1.2's layout
with ECO 1. It stays buildable, and ``make`` rebuilds its database to the
digit, but it is superseded by release 1.4 because it is not fully scanned
(its ``TABLE`` flop is off the chains).

ECO 1 adds ``TABLE``, bit 2 of ``ERROR``. It is a sticky flag for gamma and
beta writes that the slave refuses (Merlin-NLU interface, section Errors),
and it is built from eight of the spare cells that release 1.0 placed. The
change is metal-only on release 1.2's routed database (``flow/eco1.tcl``,
run 019), and every cell keeps its master and its place.

* The RTL and bench patches are in ``eco/``. make applies them to a copy,
  so ``rtl/`` stays release 1.2's.
* Eight spare cells are used and 25 nets rerouted on M2 to M6. No cell is
  added, removed, moved or resized. `eco1_area.png <eco1_area.png>`_ shows
  the new nets and the used spares around the slave's error flags.
* The patched bench's eleven runs pass on the RTL and on the ECO netlist,
  with coverage and mutants in the ECO configuration.
* The ECO netlist is proved equal to the patched RTL, in two steps through
  the patched RTL's own synthesized netlist (run 019).
* The hand-off views go into ``build/views-eco1`` (``make eco1-checks``),
  with their abstract and pin file equal to release 1.2's.
* Review cases S12 to S17 come from the review of ECO 1.

Release 1.2
-----------

Release 1.2, commit 038eeab (runs 017 and 018), is the 4-lane layout that
the metal-only line starts from. It stays buildable, and ``make`` rebuilds
its netlist and database to the digit. ``make signoff`` checks that against
the md5 sums in ``signoff/released.md5`` (run 027), and run 036 matched all
five.

* The specification (Merlin-NLU specification), the interface (Merlin-NLU
  interface), the integration notes and the design review table, with the
  cases of both plan reviews (S1 to S6 from the second) and cases S7 to S11,
  which came from runs.
* The bit-exact reference model and the RTL at full size, frozen at commit
  94094de with two changes since, each for a reason from a report. One is
  the AHB slave's reset behaviour (S7 to S9, runs 010 and 012), the other
  the memory clock gates (S10 and S11, runs 015 and 016).
* The testbench. Its eleven runs pass on the RTL and on both netlists, with
  99.6% of lines and 99.5% of branches covered. Mutants are caught 30 of 30
  overall and 19 of 20 in control logic with the extra benches of bound
  assertions, which also pass on both netlists (``make netlist-benches``).
* Power on the workload is 35.6 mW in sign-off's figure, of which the
  memories' own model gives 5.74 mW and the specification's count of 2.5
  mW a memory gives 20 mW. Release 1.1 took 71.0 mW (runs 015 and 016).
* The layout to GDS with setup, hold, clocks, electrical rules, IR drop,
  DRC and LVS passing in both modes at every corner. It has 582 spare
  cells and 3,679 hold buffers (5,860 in release 1.1), of which 1,623 sit
  on memory inputs (3,302).
* Our own checks, which now run on the layouts of all three 4-lane
  releases: the full-scan check, scan shift through every chain, the
  four-state runs after reset (with ``ahb_hready`` from an interconnect and
  tied to ``ahb_hreadyout``, and ``ERROR`` read known and 0), the extra
  benches on both netlists, the clock report, the SLVT share, the floorplan
  check with the frozen outline, the Liberty model check, the pin bands
  and fresh read of the views, the spare cell report and the memory power
  split.
* The hand-off views (GDS, LEF, Liberty at SS, TT and FF, pin placement,
  netlist, SPEF, SDC and the scan chain description) in ``build/views``.
  No picture of this layout is kept.

Releases 1.1 and 1.0
--------------------

Both are superseded. Release 1.1, commit 40e62f0 (runs 013 and 014), added
the fabric reset fix of run 012. Release 1.0, commit f9a0832 (runs 010 and
011), was the first 4-lane block to sign off, with the spare cells that
ECO 1 later used.

Open in both lines
------------------

These items hold for release 1.4 and for release 2.0.

* No test pattern generator is on the machine, so no fault coverage is
  counted, neither for the ECO gates nor for the block. The capture test
  shows only that scan reaches the flag's set, keep and clear paths. It
  runs without delays, and in its two write cases the loaded 0 equals the
  value after reset, so only the keep and clear cases show the load itself
  (Merlin-NLU verification, section ECO 2). Release 1.3, which stays
  buildable, is not fully scanned, and ``make eco1-checks`` keeps its
  ``TABLE`` flop as the one known miss of the full-scan check.
* The equivalence tool did not reach an answer from the patched RTL to the
  routed ECO netlist in one step within its budget. The proof goes through
  the patched RTL's own synthesized netlist instead (run 019).
* Mutant 96 survives (Merlin-NLU verification, section Mutants). It shows
  only on a bus that raises ``ahb_hready`` during the slave's own wait
  state, which AHB-Lite does not allow. The bound assertions that catch
  mutants 13, 97 and 108 run as extra benches, which sign-off does not
  count at a release, where it reads 29 of 30 and 17 of 20.
* 490 hold buffers sit on register-to-register paths between pipeline
  stages behind different clock gates. Most of them are margin. The
  pass-through path of about 42 ps at FF meets hold without them, but not
  the 20 ps margin once the 5% OCV applies to clock paths that part near
  the root of the tree. We showed the cause (run 016) but did not change
  the tree.
* The memory clock checks have limits (Merlin-NLU verification). The
  checker bound into the top's bench catches an edge without a request but
  not a missing edge, which shows only as wrong data. The top's bench
  never raises ``scan_en``, so only the wrapper's unit bench covers scan
  shift. On the netlists the extra benches run four-state from all X with
  one seed. Sign-off sets aside mutants that change only a memory's idle
  pins, so the gate enables are covered by hand-made faulty copies, not by
  the mutant count.
* Sign-off's comparison of the layout netlist with the RTL rests on random
  cycles for 1,565 of 26,797 compare points in release 1.4 (1,567 of
  26,797 in release 1.3 and 1,565 of 26,794 in release 1.2, run 023), and
  its DRC deck ran on 40 of the die's 200 windows. In release 2.0 these are
  2,848 of 40,826 compare points and 58 of 288 windows (run 036). Both are
  limits of the command itself, given in its notes.
* The memories have only a typical Liberty view, so timing through them,
  power and IR drop are estimates. The memories' power follows the
  workload's request duty (10.6% for the row and exponential macros).
* ``hrst_n`` alone assumes that the bus master keeps running. Any reset of
  the master or interconnect, power-up and the end of scan test must
  assert both resets together for at least 8 ``hclk`` cycles (Merlin-NLU
  integration notes).
* The kit has no metal fill and no antenna rules, so only filler cells are
  placed.
