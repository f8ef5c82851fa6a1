Run 007: make signoff from a clean build
========================================

``make signoff`` ran on commit f8b0665, with the recorded figures of run 006
in ``runs/signoff.csv`` and the views and the Liberty check added to the
target. It emptied the build, rebuilt every stage to GDS, ran the whole
sign-off command, then the project's own checks and the hand-off views.
It exited 0 after 43 minutes. The layout came out the same as run 006's
(same database and SPEF sizes, same figures).

::

    PASS  record       21 of 21 items passed, 0 s
    OPEN  goals        1 of 4 items passed, 0 s
    SIGNOFF OPEN merlin_nlu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS: 24 chains
    XPROP PASS: control outputs known from the end of reset to 149.0 ns, over a commit and 8 output beats
    CLOCK TREE PASS: 0 over a limit, 0 not measured
    SLVT SHARE PASS: 9.4% of cells, limit 35%
    32 passed, 0 failed
    LIBERTY CHECK PASS SS
    LIBERTY CHECK PASS TT
    LIBERTY CHECK PASS FF

Every check passes but the three throughput goals, which stay open against
their 8-lane bounds while ``LANES`` is 4 (run 001). The figures equal those
of run 006: setup +19.6 ps at SS, hold +13.9 ps at FF, 59,751 placed cells,
71.1 mW on the workload, 2.31% of IR drop.
