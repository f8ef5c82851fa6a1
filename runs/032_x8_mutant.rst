Run 032: a test for the derivative's surviving mutant
=====================================================

Sign-off's mutant check on the derivative leaves mutant 3 alive (runs 029
and 030). It takes the core reset away from the exponential sum's done flag
(``sum_valid`` in ``nlu_exp_sum``), so on every edge the flag takes the
tree's valid bit and the row's delayed last flag. The flag is then wrong
only on the first edge of a core reset that meets the last sum of a softmax
row, where it should be clear under the rule that every valid bit takes the
reset. The edge clears the flag's inputs, so it is right again from the
second edge, and the sequencer, its one reader, is in reset on both.

Test
----

Commit 7739b64 adds a fourth extra bench, ``tests/x8/sum_reset_tb.sv``, to
``signoff/merlin_nlu_x8.toml``. It sends a 64-element softmax row of the
softmax run and resets the core at each cycle from the edge that takes its
last beat to three cycles past its first output beat (0 to 55 cycles),
with functional resets of 8 cycles in one run and scan-test resets of 2
edges in the other. The next row follows in the first cycle after each
reset and must match the model. A checker bound into ``nlu_exp_sum`` fails
the run when ``sum_valid`` is set after an edge in reset, and counts the
resets that met a row's last sum, which must be at least one. Each run
takes about 6,700 cycles and 0.2 s in Verilator.

To see it fail, we removed the flag's reset by hand in a copy of the
derivative's sources under ``build/mutant-x8/src`` and ran sign-off's bench
and coverage checks on it, through copies of the configuration and the
design description that read that copy::

    PASS  bench        15 of 15 items passed, 370 s
    ERROR coverage     1 of 2 items passed, 385 s
            error run: run reset=functional of nlu_sum_reset_tb does not pass: BENCH FAIL: 1 errors,
            after: ERROR 2316510 (clk 2316): nlu_sum_reset_tb.dut.u_nlu.u_exp_sum.u_sum_flag_check:
            sum_valid 1 after an edge in reset

The scan-test run failed too, at clk 2491. The main bench passed on the
copy, as it does on the mutant. In the simulator both runs failed at the
same cycles and also at clk 3 of power-up (``sum_valid x``), and both
passed on the real sources.

Sign-off
--------

``signoff run signoff/merlin_nlu_x8.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/x8-mutant`` on
commit 7739b64::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        15 of 15 items passed, 522 s
    PASS  coverage     3 of 3 items passed, 524 s
    PASS  mutants      2 of 2 items passed, 901 s
            note: survivor 3 (all): ...nlu_exp_sum.sv:64: u_nlu.g_lane[0].u_exp_lane.rst_n stuck at 1
            in 'if (!rst_n) begin', in the logic of u_nlu.u_exp_sum.sum_valid
    SIGNOFF PARTIAL merlin_nlu_x8 (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 032
   * - mutants caught
     - 29 of 30
     - 29 of 30
   * - control mutants caught
     - 20 of 20
     - 20 of 20
   * - survivors
     - 3
     - 3
   * - lines, branches covered
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - extra benches
     - 3
     - 4

The mutant survives. The mutant check simulates a flattened copy of the
RTL, which has no ``nlu_exp_sum`` to bind to, and the flag there is a plain
register under a generated name, so the new bench checks only the ports
(``done flag of the exponential sum: no checker bound, ports checked
only``). No port, register, clock gate or scan output of the RTL can show
the fault, as ``doc/verification.rst`` (section Done flag of the
exponential sum) sets out case by case, so the mutant stays listed. The
new check still binds in sign-off's coverage runs, where a lost reset of
the flag fails it.

The new bench adds a build of 21 s to the coverage check and one of 13 s
to the mutant check, where it ran only with no mutant on and on mutant 3,
each run taking 0.2 s. The two checks took 524 s and 901 s, against 514 s
and 797 s in run 030, while the run on the hand-made copy used the same
machine.

On the synthesized and layout netlists the bench ran in run 033 and passed.
Synthesis flattens the exponential sum, so there too it checks the ports
only. A copy of the bench with scan-test resets of one edge, which the
interface does not allow, failed on the hand-made mutant in the flag check
alone, with every row matching the model, and passed on the real sources.
No scan unload after a reset was tried on the layout netlist.
