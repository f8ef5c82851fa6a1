Runs 020 and 021: make signoff from a clean checkout, release 1.3
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
984e554 with an empty build folder. It rebuilt release 1.2's database from
synthesis to GDS, applied ECO 1 to it, and ran, for each release, the whole
sign-off command, our own checks and the hand-off views with their checks.
It exited 0 after 64 minutes, and ``runs/signoff.csv`` (commit a806149)
holds the figures that it recorded for both configurations.

Release 1.2's database came out the same to the digit as in runs 017 and
018 (the same 6_final.def), and its configuration passed as before::

    SIGNOFF PASS merlin_nlu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO configuration passed every check that applies::

    PASS  frozen       11 of 11 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 243 s
    PASS  slack        36 of 36 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  bench        15 of 15 items passed, 1012 s
    PASS  rtl          7 of 7 items passed, 1161 s
    PASS  gatesim      22 of 22 items passed, 1514 s
    PASS  drc          3 of 3 items passed, 1525 s
    PASS  mutants      2 of 2 items passed, 1590 s
            note: survivor 96 (control): ...nlu_ahb_regs.sv:140: '~check_reg' stuck at 1 in '~check_reg & ~error_first', ...
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS merlin_nlu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each item of the frozen check reads ``0 changes``: ports, pins, pin order,
outline, placement, base layers, clock tree, and the layers V7, M8, V8 and
M9. Its figures are cells added, removed, moved and resized 0 and 25 nets
rerouted. Our own checks on the ECO layout (``make eco1-checks``) all
passed::

    SCAN SHIFT PASS: 24 chains
    XPROP PASS: control outputs known from the end of reset to 172.0 ns, over a commit and 8 output beats, ahb_hready tied to ahb_hreadyout
    CLOCK TREE PASS: 0 over a limit, 0 not measured
    SLVT SHARE PASS: 13.2% of cells, limit 35%
    layout bench 2 +test=ahb: PASS in 1 s
    rtl: ... Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    layout: ... Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    LIBERTY CHECK PASS SS
    SPARE REPORT PASS: 582 spare cells, 8 used, every input connected
    merlin_nlu.lef: equal to release 1.2
    merlin_nlu_pins.tcl: equal to release 1.2
    all memories                        2.852  1.806  0.051  1.031  5.740                5.740

The four-state runs passed on the patched RTL and on the ECO netlist, with
``ahb_hready`` from the bench and tied to ``ahb_hreadyout``, and each read
``ERROR`` as 0 after the reset. Both extra benches passed on the ECO's
reference synthesis and on the ECO netlist, all 14 runs. The floorplan
check passed its 33 items on the ECO database, and the Liberty check at
SS, TT and FF.

The change
----------

The script found every net it taps, with the gate types expected, and made
these connections (``eco1_changes.txt`` in the ECO's reports, the tapped
nets first)::

    found: table write taken is _029331_, from _070815_ (AND3x1_ASAP7_75t_R)
    found: free data phase is _019606_, from _061949_ (AND2x2_ASAP7_75t_R)
    found: no address error is _037016_, from _077513_ (OA331x1_ASAP7_75t_SL)
    found: ERROR write strobe is _043891_, from _083110_ (AND5x1_ASAP7_75t_SL)
    free spare cells before: 530
    connect spare_5_1_0_8/A2 (AO21x1_ASAP7_75t_R) to net3443, was spare_5_1_0_low
    connect spare_5_1_0_9/B (OA21x2_ASAP7_75t_R) to net4125, was spare_5_1_0_low
    connect spare_5_1_0_flop_hclk/D (SDFHx1_ASAP7_75t_R) to eco1_next, was spare_5_1_0_low
    connect _086793_/A1 (AO32x1_ASAP7_75t_R) to eco1_read2, was _048286_
    free spare cells after: 522
    router violations after the change: 0

The spares, their clusters and distances are those listed in run 019.
The nets that differ from release 1.2, by layer (``scripts/eco_wires.py``
on both final DEFs)::

    signal nets: 59683 before, 59691 after; 25 differ, 8 of them new
    layer   nets  before um   after um
    M2        24       28.3       52.4
    M3        23       50.9       65.4
    M4        13       13.0       75.8
    M5         7       39.9       70.8
    M6         3        0.0       22.8
    via         nets  before   after
    VIA12         24     118     126
    VIA23         23     120     140
    VIA34         13      41      73
    VIA45          7      10      30
    VIA56          3       0      11

These are the 8 new nets, the 11 existing nets whose pins changed (9
tapped signals and the tie nets of both clusters), and 6 neighbours that
the router moved. No wire changed on M1 or on M7 to M9.
``doc/eco1_area.png`` (``make eco1-picture``) shows the new nets and the
used spares over 24 by 20 um around the slave's error flags. At the scale
of ``doc/layout.png`` the picture of the ECO layout is the same file, to the
byte, as release 1.2's.

Figures
-------

Figures of sign-off (``report.json`` of each configuration) and of our
clock report. Insertion and skew are at SS over every clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup WNS, SS func
     - +20.0 ps
     - +20.0 ps
   * - hold WNS, FF shift and func
     - +14.2 and +15.8 ps
     - +14.2 and +15.8 ps
   * - ``clk`` insertion and skew
     - 264.8 and 45.1 ps
     - 264.8 and 45.1 ps
   * - ``hclk`` insertion and skew
     - 180.6 and 23.6 ps
     - 180.6 and 23.6 ps
   * - power on the workload, TT
     - 35.5745 mW
     - 35.5746 mW
   * - memory model's own power
     - 5.740 mW
     - 5.740 mW
   * - IR drop
     - 1.07% VDD
     - 1.07% VDD
   * - wire length and vias
     - 289,219 um, 501,927
     - 289,374 um, 502,018
   * - placed cells, cell area
     - 54,452, 8,105 um2
     - 54,452, 8,105 um2
   * - registers in the reference synthesis
     - 8,503 (46,808 cells)
     - 8,504 (47,086 cells)
   * - timed endpoints
     - 36,122
     - 36,124
   * - spare cells, used and free gates and flops
     - 582, 0 used, 530 free
     - 582, 8 used, 522 free
   * - DRC, router violations
     - 0, 0
     - 0, 0

The ``hclk`` earliest sink moved from 157.0 to 157.1 ps at SS, and the mean
``clk`` arrival by less than 0.1 ps. The first version of the change had
cost 0.9 ps of hold through the input delay's reference register (run
019); with the taps on the nearest buffered copies, the reference register
is release 1.2's again.

The reference synthesis of the patched RTL has 278 more cells than release
1.2's synthesis. It serves only as the golden of equivalence: the layout
keeps release 1.2's cells.

Release bars
------------

``signoff run signoff/merlin_nlu_eco1.toml --release`` then ran on the same
build, in the clone moved to commit a806149 with the recorded
``runs/signoff.csv``. It ended SIGNOFF PASS in 24 minutes::

    PASS  mutants      2 of 2 items passed, 1399 s
            note: survivor 13 (all): ...nlu_add_tree.sv:60: '!rst_n' inverted, in the logic of u_row_stats.u_square_tree.u_gate.enable
            note: survivor 96 (control): ...nlu_ahb_regs.sv:140: '~check_reg' stuck at 1 in '~check_reg & ~error_first', ...
            note: survivor 97 (control): ...nlu_prob_lane.sv:24: g_lane[0].u_exp_lane.rst_n stuck at 1 as the condition of 'valid <= '0;', ...
            note: survivor 108 (control): ...nlu_sequencer.sv:285: '!rst_n' stuck at 0, in the logic of u_sequencer.g_store[0].u_root_gate.enable
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the extra benches do not count, so the survivors are those of
release 1.2 (29 of 30 and 17 of 20, within the bars of 85% and 70%). The
release bars of release 1.2's configuration were not run again; its
database and figures are those of runs 017 and 018 to the digit.

Run 021
-------

``make signoff`` then ran on a fresh clone of commit f159081, which holds
the release commit's sources and recorded figures and adds only documents
and the picture target. It built both databases to the digit (the same
6_final.def for release 1.2 and for ECO 1), ended SIGNOFF PASS for both
configurations with the record check passing, and every own check passed
on both layouts, in 57 minutes::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

