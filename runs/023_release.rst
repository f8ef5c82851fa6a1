Run 023: release 1.4, make signoff on a clean checkout
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
d83af7f with an empty build folder. It rebuilt release 1.2's layout to GDS,
applied ECO 1 and then ECO 2, and ran the sign-off command and the
project's own checks on each of the three layouts. It took 86 minutes.
Commit e4fbce2 adds the rows that ``--record`` wrote to
``runs/signoff.csv`` and nothing else, and it is release 1.4.

::

    SIGNOFF PASS merlin_nlu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlin_nlu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Then ``signoff run signoff/merlin_nlu_eco2.toml --release`` ran on the same
build, with the clone moved to e4fbce2, in 23 minutes:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three routed DEFs are equal to those of earlier runs to the digit:

.. list-table::
   :header-rows: 1

   * - Release
     - ``6_final.def`` md5
     - Same as
   * - 1.2
     - ``2e25e415bb34d96024c7b2c1b45297a3``
     - runs 017, 020 and 021
   * - 1.3
     - ``0fc7afa35a9fbd3fc5abcb1e422841bb``
     - runs 020 and 021, and the rebuild with ECO 1's guard (run 022)
   * - 1.4
     - ``75db498834ed0d8f846bec565d8747cb``
     - run 022

Own checks
----------

Every own check passed on each layout. On release 1.3 the full-scan check
failed, as required, on ``spare_5_1_0_flop_hclk`` alone, both on the
layout netlist and on the hand-off views (``full scan: the known misses,
and only those: spare_5_1_0_flop_hclk``). On release 1.4:

::

    FULL SCAN PASS
    scan_shift: probe spare_5_1_0_flop_hclk at position 74 of 315 on scan_in[18], inversions 1 to its state and 0 to scan_out
    SCAN SHIFT PASS: 24 chains
    SCAN CAPTURE PASS: 4 cases
    FF shift: spare_5_1_0_flop_hclk/CLK to u_config_sync.held_reg[133]$_DFFE_PP_/SI: setup 9865.6 ps, hold 25.4 ps
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    PASS  scan chains: 24 chains, 8499 of 8499 scan flops and 1 spare flops, longest 359 (limit 500)
    merlin_nlu.lef: equal to release 1.3
    merlin_nlu_pins.tcl: equal to release 1.3
    chain descriptions: equal to release 1.3 but for chain 18, which takes spare_5_1_0_flop_hclk

The four-state runs, both extra benches on both netlists, the clock report,
the SLVT share, the Liberty model check at SS, TT and FF, the pin bands,
the fresh read of the views and the spare report passed as well.

``doc/eco2_area.png`` (``make eco2-picture``, on the run 022 build's release 1.4
DEF, whose md5 equals run 023's) shows the four rerouted nets over 52 by 16 um:
the old link's net from ``wmask_reg[20]`` at the east end to the flag's
flop at the west end, the flop's QN net on to ``held_reg[133]``, and the
branch of the ``scan_en`` tree around them. The two flops whose scan pins
changed are in the second colour.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - setup slack, func SS
     - +20.0 ps
     - +20.0 ps
     - +20.0 ps
   * - hold slack, shift FF
     - +14.2 ps
     - +14.2 ps
     - +13.1 ps
   * - hold slack, func FF
     - +15.8 ps
     - +15.8 ps
     - +14.7 ps
   * - ``clk`` insertion and skew at SS, every clock pin (clock report)
     - 264.8 and 45.1 ps
     - 264.8 and 45.1 ps
     - 264.8 and 45.1 ps
   * - ``hclk`` insertion and skew at SS, every clock pin (clock report)
     - 180.6 and 23.6 ps
     - 180.6 and 23.6 ps
     - 180.6 and 23.6 ps
   * - power on the workload
     - 35.5745 mW
     - 35.5746 mW
     - 35.5746 mW
   * - nets rerouted against the release before
     -
     - 25
     - 4
   * - free spare gates and flops
     - 530
     - 522
     - 522
   * - wire length
     - 289,219 um
     - 289,374 um
     - 289,376 um

The hold figures of release 1.4 end at the same path as release 1.3's, from
``in_last`` into ``u_in_port.g_split.hold_last``. Sign-off takes the port
budget from another reference register there, 1.1 ps earlier, as run 022
explains.

Not run
-------

No test pattern generator is on the machine, so no fault coverage was
counted. Sign-off's RTL comparison and DRC keep the limits that their notes
give, as in run 020.
