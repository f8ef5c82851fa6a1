Run 028: the derivative's first whole sign-off run
==================================================

``signoff run signoff/merlin_nlu_x8.toml`` ran whole on run 026's layout
(the RTL of the freeze commit 5775412, the flow files of ae2a38e) in the
working build, in 44 minutes. It ended SIGNOFF FAIL with 27 checks
passing and two failing:

::

    FAIL  crossings    8 of 9 items passed, 251 s
            fail reset/rst_n: rst_n reaches u_nlu.g_lane[0].u_exp_lane.g_gate[0].u_gate.u_gate.ENA,
            which is no flip-flop, ... and 587 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for merlin_nlu_x8: run once with --record, and commit it
    SIGNOFF FAIL merlin_nlu_x8 (not signed off): 27 passed; failed: crossings, record

The record check fails until a run with ``--record`` has written the
derivative's row, which ``make signoff SIGNOFF_FLAGS=--record`` does.

The sources' copy under ``build/x8/src`` was refreshed during this run, 15
minutes in, from commit d3dc403, whose four-slice product in the
exponential lane computes the same values and was taken back later. The
checks that read the RTL after that point (bench, coverage, mutants,
gatesim and rtl) may have read that copy. Their figures below are
therefore confirmed by run 029, not by this run. The layout checks read
run 026's database throughout.

Crossings
---------

In functional mode ``test_mode`` is held at 0, so each reset should reach
only its synchronizer. At 4 lanes synthesis maps the bypass mux of
``nlu_reset_sync`` (``test_mode ? rst_n_in : rst_n_synced``) to an OA21
whose one input is NAND(``test_mode``, ``rst_n``), which the held
``test_mode`` makes constant. At 8 lanes it mapped the same mux to an
OA222 of inverted inputs, (!tm | !r) & (tm | !s) & (!r | !s), whose third
term is the consensus of the other two. It changes no value, but with tm
held at 0 it still leaves an arc from ``rst_n`` to the output, so the
crossing search found the raw reset at 590 clock-gate enables and flops
behind the synchronized reset. The 4-lane release's crossing check passes
on the same RTL (run on the rebuilt release 1.2, 9 of 9 items).

The fix, commit cdda0c4, builds the bypass of kit cells at 8 lanes only
(``CELL_BYPASS``): an inverter and three NAND2 gates, so ``rst_n`` passes
through NAND(``test_mode``, ``rst_n``) alone. Synthesis keeps the four
instances. The 4-lane netlist and ECO 1's reference netlist keep their
md5 sums (``make released-check-netlists``). A rebuild of the derivative
with the fix, in a scratch clone, passed design, crossings (9 of 9) and
equivalence, and its flow's final report read +12.9 ps of setup at SS
with 0 routing violations.

Figures
-------

Layout figures of run 026's database, from this run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func SS / TT / FF
     - +21.1 / +223.1 / +300.7 ps
   * - Setup WNS, shift SS / TT / FF
     - +163.0 / +288.7 / +357.6 ps
   * - Hold WNS, SS / TT / FF (both modes)
     - +36.9 / +25.4 / +15.5 ps
   * - TNS
     - 0 in every mode and corner
   * - Sign-off's ``clk`` latency and skew over registers
     - 257.7 ps and 51.3 ps
   * - Power on the workload at TT
     - 45.1 mW (memories 28.2 mW as counted for IR drop)
   * - Static IR drop
     - 1.11%
   * - DRC, routing violations
     - 0 and 0
   * - Placed cells, cell area
     - 92,068, 13,544 um2 (utilization 56.8% with the memories)
   * - Synthesized cells
     - 79,583 (79,497 logic cells against the requirements' 52,000)
   * - Wire
     - 548,556 um, M7 20,568 um

Coverage, mutants and the goals passed as well: 99.8% of lines, 99.2% of
branches, mutants 30 of 30 and 20 of 20, and 287, 151 and 128 cycles a
row with a GELU latency of 11.
