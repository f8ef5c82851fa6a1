Run 044: make signoff and release 2.1
=====================================

``make signoff`` ran on a fresh clone of commit 16f45d7, placed beside the
locked limits so that the lock check compared them, with an empty build
folder. It was the first run with two sign-off lanes: the 4-lane runs took
turns through one lock and the eight-lane runs through another, so one run
of each could overlap. Every part ended with exit 0::

    ==== x4: exit 0 after 155 minutes
    SIGNOFF PASS merlin_nlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlin_nlu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS merlin_nlu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ==== x8: exit 0 after 84 minutes
    SIGNOFF PASS merlin_nlu_x8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ==== x8-1100: exit 0 after 162 minutes
    SIGNOFF PASS merlin_nlu_x8_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ==== last: exit 0 after 162 minutes
    build/x8/flow/results/asap7/merlin_nlu_x8/base/6_final.def: OK
    pin file equal to /work/rel21/build/x8/views/merlin_nlu_x8_pins.tcl: 358 pins

All seven md5 sums of the released line matched. The grade's routed DEF
equals run 041's (md5 d03f23c5051388ab5ad44ebd21492670) and its
synthesized netlist run 042's (b6498315...), since no design file changed.
The grade's own checks passed as in run 042: full scan, scan shift through
32 chains, the clock report, SLVT 12.1%, the four-state runs, Liberty
within 1.84 ps at every corner, pin bands, the pin file equal to release
2.0's, the spare report, and the extra benches on both netlists, now 22 of
22 runs (18 of 22 in run 042).

The grade with the corrected bench
----------------------------------

The grade's sign-off run is the first on the corrected bench, and every
item passed. All eleven bench runs pass at 0.910 ns, and the 22 runs on the
synthesized and routed netlists pass from four start states each. The
three faults of run 043 each turned ``bench`` from passing to failing::

    beat_in_load_window  caught by bench:run/test=ahb: BENCH FAIL: 96 errors, after: ERROR 2627.87 ns (clk 2888): window open with 1 rows still to leave
    reopen_before_sync   caught by bench:run/test=ahb: BENCH FAIL: 6 errors, after: ERROR 2797.35 ns (clk 3074): beat 0 of segment 10 taken while the input must be closed
    commit_in_open_row   caught by bench:run/test=softmax: BENCH FAIL: 58 errors, after: ERROR 471.39 ns (clk 518): segment 7 beat 0 of 8: ...

Coverage and mutants equal release 2.0's in its own ``make signoff`` run
(run 036):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 036)
     - Grade (this run)
   * - Lines
     - 99.8%
     - 99.8% (969 of 971)
   * - Branches
     - 99.2%
     - 99.2% (392 of 395)
   * - Mutants, with the extra benches
     - 29 of 30, mutant 3 survives
     - 29 of 30, mutant 3 survives
   * - Control mutants
     - 20 of 20
     - 20 of 20
   * - Mutants, the main bench alone
     - 28 of 30 at the release run, mutant 3 proved equivalent there
     - 27 of 30 (90.0%), survivors 3, 10 and 14

Mutant 3, a lost reset of the exponential sum's done flag, is release
2.0's open item: no output shows it in sign-off's flattened copy, and the
fourth extra bench catches it on the RTL (run 032). Mutants 10 and 14, two
clock gates' reset rules, are caught by the assertion bench.

Peak memory
-----------

Each sign-off run wrote its peak beside its log:

.. list-table::
   :header-rows: 1

   * - Run
     - Peak (GB)
     - At minute
     - Length (minutes)
   * - ``merlin_nlu``
     - 13.53
     - 3.0
     - 39.4
   * - ``merlin_nlu_eco1``
     - 12.56
     - 7.0
     - 48.2
   * - ``merlin_nlu_eco2``
     - 12.96
     - 18.0
     - 46.0
   * - ``merlin_nlu_x8``
     - 15.66
     - 41.4
     - 68.9
   * - ``merlin_nlu_x8_1100``
     - 15.43
     - 25.5
     - 79.4

The grade's release run afterwards peaked at 16.61 GB. The largest 4-lane
and eight-lane peaks of make signoff add up to 29.2 GB, and the
machine's use, sampled every five seconds, never passed 25.8 GB. The whole
run took 162 minutes against 227 in run 042. The builds were done after
about 9 minutes. The eight-lane lane then ran its two sign-off runs one
after the other, 148 minutes in all, and the 4-lane lane ran its three
(134 minutes) beside them.

Release 2.1
-----------

The sign-off command refuses ``--release`` together with ``--record``,
because a release run compares its figures with the record. So after
``make signoff`` we ran the grade's release bars alone on the same build
(``signoff run signoff/merlin_nlu_x8_1100.toml --release``, 66.4 minutes,
peak 16.61 GB), and beside it a ``--record`` run of the checks that give
the recorded figures (bench, size, placement, routing, parasitics, slack,
power, constrained, exceptions)::

    PASS  faults       3 of 3 items passed, 339 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu_x8_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... setup_slack_ns=0.014946 hold_slack_ns=0.010999 power_mw=46.712 period_ns=0.909 ...

    N/A   record       19 figures were written to runs/signoff.csv, not compared

The release bars passed. The record run wrote the grade's 19 figures into
``runs/signoff.csv``, and the file came out unchanged, since the layout
and the workload run are those of run 042, which recorded them first.

At a release the extra benches do not count. Coverage reads 99.8% of lines
and 99.2% of branches, as in release 2.0. The mutants read 27 of 30 (90.0%,
bar 85%) and 20 of 20 in control logic, with mutants 3, 10 and 14 as
survivors. Release 2.0's release run read 28 of 30, because there sign-off
proved mutant 3 equivalent. Here that proof left an empty log, so the
mutant counts as a survivor. This is one mutant below release 2.0's figure,
and it stays listed: the mutant is the lost reset of the exponential sum's
done flag, which no output of the flattened copy shows and the fourth extra
bench catches on the RTL (run 032).
