Runs 017 and 018: make signoff from a clean checkout, release 1.2
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
9d0f64f with an empty build folder. It rebuilt every stage from synthesis
to GDS, ran the whole sign-off command, then our own checks, the hand-off
views and their checks, the hold and exception report and the memory
power split. It exited 0 after 32 minutes, and ``runs/signoff.csv``
(commit 038eeab) holds the figures that it recorded. The commit carries
the gated memory clocks of run 016 and their checks, and it built the
same layout as run 016 to the last digit::

    PASS  mutants      2 of 2 items passed, 1620 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 96 (control): rtl/nlu_ahb_regs.sv:140: '~check_reg' stuck at 1 in '~check_reg & ~error_first', in the logic of u_ahb_regs.data_phase_free
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS merlin_nlu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 24 chains
    CLOCK TREE PASS: 0 over a limit, 0 not measured
    SLVT SHARE PASS: 13.2% of cells, limit 35%
    layout bench 2 +test=workload: PASS in 2 s
    LIBERTY CHECK PASS FF
    SPARE REPORT PASS: 582 spare cells, every input connected
    all memories                        2.852  1.806  0.051  1.031  5.740

The goals now hold the workload power: ``power_mw`` 35.57 mW against 52
mW, and ``macro_power_mw`` 25.74 mW against 40 mW (the memory model's own
5.74 mW plus the 2.5 mW a memory that the limits add). The four-state runs
passed on the RTL and on the layout netlist, each with ``ahb_hready`` from
the bench and tied to ``ahb_hreadyout``. Both extra benches passed on the
synthesized and the layout netlist, all 14 runs. The floorplan check (with
the frozen outline), the pin band check, both fresh reads of the views and
the Liberty check at SS, TT and FF passed (1.51 ps at worst).

Mutants: 30 of 30 and 19 of 20 in control logic with the extra benches.
Sign-off set one aside (26, ``scan_en`` stuck at 0 on a gate's test
enable, a change in scan mode). 13, 97 and 108 are caught only by the
bound reset assertions, so at a release the design's own bench reads 29 of
30 and 17 of 20, and 96 survives as before.

Release bars
------------

``signoff run signoff/merlin_nlu.toml --release`` then ran on the same
build, in the clone moved to commit 038eeab with the recorded
``runs/signoff.csv``. It ended SIGNOFF PASS in 27 minutes::

    PASS  mutants      2 of 2 items passed, 1607 s
            note: survivor 13 (all): rtl/nlu_add_tree.sv:60: '!rst_n' inverted, in the logic of u_row_stats.u_square_tree.u_gate.enable
            note: survivor 96 (control): rtl/nlu_ahb_regs.sv:140: '~check_reg' stuck at 1 in '~check_reg & ~error_first', in the logic of u_ahb_regs.data_phase_free
            note: survivor 97 (control): rtl/nlu_prob_lane.sv:24: g_lane[0].u_exp_lane.rst_n stuck at 1 as the condition of 'valid <= '0;', in the logic of g_lane[2].u_prob_lane.valid
            note: survivor 108 (control): rtl/nlu_sequencer.sv:285: '!rst_n' stuck at 0, in the logic of u_sequencer.g_store[0].u_root_gate.enable
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the extra benches do not count, so 13, 97 and 108, which the
bound reset assertions catch, survive there (29 of 30 and 17 of 20,
within the bars of 85% and 70%), as in release 1.1.

Run 018
-------

``make signoff`` then ran on a fresh clone of the release commit 038eeab
itself, with ``runs/signoff.csv`` in place. It built the same layout to
the last digit (setup +20.0 ps, hold +14.2 ps, 54,452 cells, 3,679 hold
buffers, the same clock report), ended SIGNOFF PASS with the record check
passing (21 of 21 figures within 2% of the file), and every own check
passed, in 35 minutes::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 013)
     - Run 017
   * - Setup WNS, SS, func and shift (ps)
     - +22.3, +202.6
     - +20.0, +216.0
   * - Hold WNS, FF, func and shift (ps)
     - +14.5, +14.4
     - +15.8, +14.2
   * - Synthesized cells, registers
     - 47,448, 8,503
     - 46,808, 8,503
   * - Placed cells, cell area (um2)
     - 56,905, 8,371
     - 54,452, 8,105
   * - Hold buffers
     - 5,860
     - 3,679
   * - ``clk`` insertion at SS, TT, FF (ps)
     - 258.8, 188.0, 150.5
     - 264.8, 192.9, 153.4
   * - ``clk`` skew at SS, every clock pin and flops alone (ps)
     - 50.9, 36.1
     - 45.1, 27.4
   * - ``hclk`` insertion and skew at SS (ps)
     - 181.9, 18.4
     - 180.6, 23.6
   * - Power on the workload, ``power_mw`` (mW)
     - 71.0
     - 35.6
   * - Memory model's own power, eight macros (mW)
     - 40.9
     - 5.74
   * - Clock, sequential, combinational, leakage power (mW)
     - 2.52, 3.96, 3.61, 1.13
     - 2.38, 3.95, 3.50, 1.12
   * - IR drop, ``VDD`` and ``VSS``
     - 2.31%, 2.13%
     - 1.07%, 1.02%
   * - Liberty models against the block, worst
     - 0.71 ps
     - 1.51 ps
   * - Mutants, all and control (extra benches counted)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%

The command's notes say what it left out: the RTL comparison rests on
20,000 random cycles for 1,565 of 26,794 compare points, the DRC deck ran
on 40 of the die's 200 windows, the 20,204 markers of the 13 rules that
stock blocks break too are not judged, and power, IR drop and timing
through the memories take the memories' typical view. The extra benches
run four-state from all X with one seed on the netlists, not from the
random starts that sign-off's gate-level check uses.
