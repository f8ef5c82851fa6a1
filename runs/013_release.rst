Runs 013 and 014: make signoff from a clean checkout, release 1.1
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
28bdf67 with an empty build folder. It rebuilt every stage from synthesis
to GDS, ran the whole sign-off command, then our own checks, the hand-off
views and their checks, and the hold and exception report. It exited 0
after 28 minutes, and ``runs/signoff.csv`` (commit 40e62f0) holds the
figures that it recorded. The commit carries the held fabric reset of run
012 and the benches that check it.

::

    PASS  mutants      2 of 2 items passed, 1407 s
            note: survivor 96 (control): rtl/nlu_ahb_regs.sv:140: '~check_reg' stuck at 1 in '~check_reg & ~error_first', in the logic of u_ahb_regs.data_phase_free
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS merlin_nlu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 24 chains
    XPROP PASS: control outputs known from the end of reset to 164.0 ns, over a commit and 8 output beats, ahb_hready tied to ahb_hreadyout
    CLOCK TREE PASS: 0 over a limit, 0 not measured
    SLVT SHARE PASS: 13.0% of cells, limit 35%
    LIBERTY CHECK PASS FF
    SPARE REPORT PASS: 582 spare cells, every input connected

The four-state runs passed on the RTL and on the layout netlist, each with
``ahb_hready`` from the bench and tied to ``ahb_hreadyout``. The floorplan
check, the pin band check, both fresh reads of the views and the Liberty
check at SS, TT and FF passed (0.71 ps at worst).

Release bars
------------

``signoff run signoff/merlin_nlu.toml --release`` then ran on the same
build, in the clone moved to commit 40e62f0 with the recorded
``runs/signoff.csv``. It ended SIGNOFF PASS in 22 minutes::

    PASS  mutants      2 of 2 items passed, 1300 s
            note: survivor 13 (all): rtl/nlu_add_tree.sv:60: '!rst_n' inverted, in the logic of u_row_stats.u_square_tree.u_gate.enable
            note: survivor 96 (control): rtl/nlu_ahb_regs.sv:140: '~check_reg' stuck at 1 in '~check_reg & ~error_first', in the logic of u_ahb_regs.data_phase_free
            note: survivor 97 (control): rtl/nlu_prob_lane.sv:24: g_lane[0].u_exp_lane.rst_n stuck at 1 as the condition of 'valid <= '0;', in the logic of g_lane[2].u_prob_lane.valid
            note: survivor 108 (control): rtl/nlu_sequencer.sv:285: '!rst_n' stuck at 0, in the logic of u_sequencer.g_store[0].u_root_gate.enable
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the second bench does not count, so 13, 97 and 108, which its
bound assertions catch, survive there (29 of 30 and 17 of 20, within the
bars of 85% and 70%). 96 needs a bus that raises ``ahb_hready`` during the
slave's own wait state, which AHB-Lite does not allow.

Run 014
-------

``make signoff`` then ran on a fresh clone of the release commit 40e62f0
itself, with ``runs/signoff.csv`` in place. It built the same layout to the
last digit (setup +22.3 ps, hold +14.4 ps, 56,905 cells, 5,860 hold
buffers), ended SIGNOFF PASS with the record check passing (21 of 21
figures within 2% of the file), and every own check passed, in 28
minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 011)
     - Run 013
   * - Setup WNS, SS func (ps)
     - +18.3
     - +22.3
   * - Hold WNS, FF (ps)
     - +13.3
     - +14.4
   * - Synthesized cells, registers
     - 47,623, 8,499
     - 47,448, 8,503
   * - Placed cells, cell area (um2)
     - 56,552, 8,318
     - 56,905, 8,371
   * - Hold buffers
     - 5,180
     - 5,860
   * - ``clk`` insertion and skew at SS, every clock pin (ps)
     - 270.7, 62.7
     - 258.8, 50.9
   * - ``hclk`` insertion and skew at SS (ps)
     - 175.6, 10.4
     - 181.9, 18.4
   * - Power at TT on the workload, memories (mW)
     - 70.9, 60.9
     - 71.0, 60.9
   * - IR drop, ``VDD`` and ``VSS``
     - 2.30%, 2.12%
     - 2.31%, 2.13%
   * - Mutants, all and control (second bench counted)
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.2%
     - 99.6%, 99.5%

The hold buffers rose by 680, with no change to the flow. The hold report
puts 367 of them on memory inputs and 170 on register to register paths,
where 616 capture registers now sit on a gated branch clocked about 30 ps
before their launch register, against 449 in run 011. The tree builder
placed the gated branches differently after the small netlist change. We
did not rebalance those branches, and the count stays above release 1.0's.
Run 016 found that the hold report gave the skew with the wrong sign: these
capture registers are clocked about 30 ps after their launch register in
the hold view, not before it.

The command's notes say what it left out: the RTL comparison rests on
20,000 random cycles for 1,576 of 26,778 compare points, the DRC deck ran
on 40 of the die's 200 windows, the 20,724 markers of the 15 rules that
stock blocks break too are not judged, and power and IR drop take the
memories' typical view.
