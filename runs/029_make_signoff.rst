Run 029: make signoff with the derivative, on a clean clone
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
6846f86 with an empty build folder: release 1.2's layout to GDS, ECO 1 and
ECO 2 on it, and the eight-lane derivative to GDS, then the released
line's md5 sums, and for each of the four configurations the whole
sign-off command and our checks. It took 154 minutes, beside run 030
and a CI run on the same machine.

The released line rebuilt to the digit with every change of the
derivative in:

::

    build/flow/synth/merlin_nlu.v: OK
    build/flow/results/asap7/merlin_nlu/base/6_final.def: OK
    build/eco1/synth/merlin_nlu.v: OK
    build/flow/results/asap7/merlin_nlu/eco1/6_final.def: OK
    build/flow/results/asap7/merlin_nlu/eco2/6_final.def: OK

::

    SIGNOFF PASS merlin_nlu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_x8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone that has no lock beside it, and
``record`` writes the rows of ``runs/signoff.csv`` in this run instead of
comparing them. The project's own checks passed on releases 1.2, 1.3 and
1.4 as in run 023: on release 1.3 the full-scan check fails on
``spare_5_1_0_flop_hclk`` alone, as required, both equivalence proofs of
ECO 1 and ECO 2's end EQUIVALENT, the capture test passes its 4 cases, and
the abstracts and pin files equal release 1.2's.

The derivative's synthesized netlist (md5 ``6a15912b...``) and routed DEF
(``9293d403...``) equal those of run 030, so run 030's figures are this
layout's. Every check passed on it, the crossings
among them, and ``make x8-checks`` passed (full scan without the spare
exception, scan shift through 32 chains, the four-state runs on the RTL
and the layout netlist, the clock report and the SLVT share), as did its
floorplan check, 34 of 34. The derivative's memories take 8.2 mW of their
own on the workload. ``runs/signoff.csv`` gained the derivative's 19
recorded figures and nothing else.
