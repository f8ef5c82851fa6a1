Run 042: make signoff with five configurations
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
de39b0c, placed beside the locked limits so that the lock check compared
them, with an empty build folder. Before the grade's sign-off run began,
the clone was moved to commit fca8bbb, which adds only the pending rows of
the grade's bench runs on its netlists; no build input changed. The three
parts ran side by side (the 4-lane line, release 2.0 and the grade), each
build at its pinned thread count, and the five sign-off runs took turns.

::

    ==== x4: exit 0 after 227 minutes
    SIGNOFF PASS merlin_nlu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ==== x8: exit 0 after 102 minutes
    SIGNOFF PASS merlin_nlu_x8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ==== x8-1100: exit 2 after 152 minutes
    SIGNOFF OPEN merlin_nlu_x8_1100 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; ...
    make[2]: *** [x8_1100/views.mk:125: x8-1100-netlist-benches] Error 2
    ==== last: exit 0 after 227 minutes
    build/x8/synth/merlin_nlu_x8.v: OK
    build/x8/flow/results/asap7/merlin_nlu_x8/base/6_final.def: OK
    pin file equal to /work/rel21/build/x8/views/merlin_nlu_x8_pins.tcl: 358 pins

All seven md5 sums of the released line matched: release 1.2's netlist and
DEF, ECO 1's reference netlist, the DEFs of releases 1.3 and 1.4, and now
release 2.0's netlist and DEF. The lock check passed in every run, which
run 036 could not compare. The 4-lane line and release 2.0 ended SIGNOFF
PASS with every own check passing, release 2.0's Liberty models within
1.49, 1.50 and 1.51 ps and its pin bands 19 of 19, as in run 036.

The grade rebuilt run 041's release candidate to the digit (DEF md5
d03f23c5051388ab5ad44ebd21492670) and ended SIGNOFF OPEN: every check
passed but bench, coverage, mutants and the netlist simulations, whose
items are all the ``ahb`` and ``commit`` runs of run 039, on the pending
list. Its figures equal run 041's: setup +14.9 ps at SS at 0.909 ns, hold
+11.0 ps at FF, 46.7 mW, 1.25% of drop. Its own checks passed (floorplan
check 34 of 34, full scan, scan shift through 32 chains, clock report,
SLVT 12.1%, four-state runs, Liberty within 1.84 ps at every corner, pin
bands 19 of 19, the pin file equal to release 2.0's, the views read at
block and top, 3,954 hold buffers) but for the extra benches on its
netlists, which fail the same two runs. That failure makes the recipe
exit 1.

The run took 227 minutes, against the three hours we aimed at. The builds
were done in about 7 minutes, and the rest is the five sign-off runs one
after another, while each part's own checks ran beside another part's
sign-off. Letting
two sign-off runs overlap, each near 20 GB, would bring it near three
hours on this machine's 47 GB.

``--record`` wrote the grade's first rows into ``runs/signoff.csv``. We did
not run ``--release`` on the grade, because its release bars allow nothing
open.
