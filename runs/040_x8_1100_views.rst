Run 040: the grade's hand-off views and its own checks
======================================================

The 1.1 GHz grade ``merlin_nlu_x8_1100`` is signed off with its own views
and models and every check of release 2.0, and its pin file must equal
release 2.0's. The view and check scripts read ``constraints/func.sdc``,
``shift.sdc`` and ``views.sdc`` by a fixed path, so a model or a clock report
of the grade would have been timed at 1.0 ns. We gave those scripts a
setting for the constraint folder, added the grade's make targets, proved
that release 2.0's and release 1.x's outputs did not move, and ran every
target on a copy of run 036's database and then on the grade's own routed
layout.

What changed
------------

Each setting defaults to the old behaviour (commit 9795220, and dd7acc8
for the bench period):

.. list-table::
   :header-rows: 1

   * - Script
     - Setting
   * - ``flow/views.tcl``, ``scripts/check_liberty.tcl``,
       ``clock_report.tcl``, ``hold_classes.tcl``, ``exception_report.tcl``,
       ``hold_gap.tcl``, ``link_slack.tcl``
     - ``CONSTRAINTS_DIR``, the folder of the mode and view constraints
       (``constraints``)
   * - ``scripts/read_views.tcl``
     - ``VIEWS_CORE_PERIOD``, the ``clk`` period of the top that the fresh
       read builds around the block (1000 ps)
   * - ``scripts/exception_report.tcl``
     - none; the bound in each exception's name is now read from the
       ``func`` clock, since every crossing, reset and ``test_mode`` bound
       is one core period (1000 or 909 ps)
   * - extra benches on the netlists
     - ``NETBENCH_PERIOD_NS`` (1.0)

``check_pins.py``, ``check_full_scan.py``, ``scan_shift.py``, ``vt_share.py``,
the clock report's limits (350 and 80 ps, both absolute) and the Liberty
check, which takes each clock's period from the SDC, needed nothing.

The targets are in ``x8_1100/views.mk`` (``x8-1100-views``,
``x8-1100-check-liberty``, ``x8-1100-check-views``,
``x8-1100-check-pin-file``, ``x8-1100-netlist-benches``),
``x8_1100/checks.mk`` (``x8-1100-checks``, in ``build/checks-x8_1100``) and
``x8_1100/hold.mk`` (``x8-1100-hold-report``, since ``make hold-report``
reads release 1.2's layout alone). They pass ``constraints/x8_1100`` to the
scripts and take the period from ``constraints/x8_1100/views.sdc``. The
database, name and output folder of each are variables. The full-scan
checks of the grade also hold the chain count at 32. ``x8-1100-check-views``
includes the pin file comparison, whose reference is release 2.0's
``build/x8/views/merlin_nlu_x8_pins.tcl`` or ``X8_1100_REFERENCE_PINS``.

Released outputs unchanged
--------------------------

All of these ran with the changed scripts and no setting, on copies of run
036's databases and views:

.. list-table::
   :header-rows: 1

   * - Output
     - Against run 036
   * - ``x8-check-liberty-SS`` on release 2.0's views
     - equal but for the model's path in line 1: 2,808 arcs, largest
       difference -1.49 ps (``scan_in[22]`` setup)
   * - ``x8-check-pins`` on release 2.0's views
     - equal, 19 passed, 0 failed
   * - ``x8-views`` rebuilt from release 2.0's routed database: GDS, LEF,
       netlist, three models, three SPEF, pin file, both SDC, chains
     - every file equal byte for byte
   * - ``x8-read-views`` and ``x8-check-scan-view`` on the rebuilt views
     - reports and the top's netlist equal
   * - release 1.2's exception report and FF hold classes
     - equal
   * - release 1.4's link slack at SS
     - equal

``make -n`` of ``views check-liberty check-views hold-report``, ``checks``,
``eco2-checks``, ``x8-checks`` and the four derivative view targets gives
the same commands with and without the grade's three includes.

Trial on run 036's database
---------------------------

Release 2.0's routed database is the grade's function and outline under
another block name, so we ran every target on a copy of it with
``X8_1100_VIEWS_NAME=merlin_nlu_x8`` and the grade's constraints. All
passed: the models within -1.49, -1.50 and -1.51 ps at SS, TT and FF, the
pin file equal to release 2.0's (358 pins), 19 of 19 pin checks, full scan,
the fresh read, 863 spare cells with none used, scan shift through 32
chains, the clock report, 11.8% SLVT, the four four-state runs and the hold
report (4,199 hold buffers). The written SDC carries ``clk`` at 909 ps, and
the three models equal release 2.0's but for their first line, because a
model's setup, hold and clock-to-output arcs do not depend on the period.

The pin file check was seen to fail on a copy of release 2.0's pin file
with ``in_data[5]`` moved::

    174c174
    < place_pin -pin_name in_data[5] -layer M4 -location {0.042 999.000}
    ---
    > place_pin -pin_name in_data[5] -layer M4 -location {0.042 6.06}
    pin file differs from .../pinfile-fail/merlin_nlu_x8_pins.tcl in 2 lines

The grade's routed layout
-------------------------

The grade's layout was routed in its own build folder at 04:38 (``6_final.def``
md5 ``4932731e...``). We copied its final database, GDS, SPEF and
synthesized netlist into ``build/x8_1100-views-test/grade`` and ran every
target there.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0 (run 036)
     - Grade
   * - Liberty, largest difference at SS, TT, FF (limit 10 ps)
     - -1.49, -1.50, -1.51 ps
     - -1.71, -1.71, -1.72 ps (``scan_in[22]`` setup), 2,808 arcs each
   * - pin checks on abstract, pin file and GDS
     - 19 of 19
     - 19 of 19, 0 of 10,879 M7 shapes over the middle third
   * - pin file against release 2.0's
     - 
     - equal, 358 pins
   * - chains: full scan of the views and of the layout
     - pass
     - pass, 32 chains, 30 on ``clk`` (295 to 450 flops, 12,595 in all),
       2 on ``hclk`` (323 and 334), only the 4 synchronizer flops off
   * - scan shift
     - 32 chains
     - 32 chains
   * - fresh read at block and top
     - pass
     - pass, ``out_data[0]`` at 440.0, 310.2 and 237.9 ps
   * - spare cells
     - 863, none used
     - 865, none used
   * - ``clk`` insertion and skew at SS
     - 326.2 and 71.1 ps
     - 332.3 and 64.6 ps
   * - SLVT share
     - 11.8%
     - 17.5%
   * - four-state runs, RTL and layout netlist
     - pass
     - pass
   * - hold buffers
     - 4,199
     - 4,435, of which 1,507 drive scan inputs alone
   * - extra benches on the netlists at 0.909 ns
     - 22 of 22 at 1.0 ns
     - 18 of 22: ahb and commit fail on both netlists

Each exception of the grade's constraints covers the same endpoints on
the grade's layout as on release 2.0's, for example 176 from ``hclk`` to
``clk`` and 1,186 from the resets in ``shift``.

What failed and what stays unchecked
------------------------------------

``x8-1100-netlist-benches`` fails. On the synthesized and the layout
netlist the memory clock bench fails its ahb run and the configuration
copy bench its commit run, with exactly the errors of the RTL at 0.909 ns
(runs 038 and 039)::

    ERROR 3067.62 ns (clk 3371): beat 0 of segment 16 taken while the input must be closed
    ERROR 6932.39 ns (clk 7618): block 3: the stream never reached beat 7

On the same two netlists at 1.0 ns (``X8_1100_BENCH_PERIOD_NS=1.0``) all 22
runs pass, so the misses come from the locked bench at a clock ratio of
2.75, as run 039 found, not from the netlists. The workload run on the
layout netlist reads a GELU latency of 11. The target stays failing until
the bench runs pass at 0.909 ns.

The grade's figures above come from a copy of its first routed database,
not from ``make signoff``, and we did not compare its views with release
2.0's beyond the pin file. ``x8-hold-gap`` already takes its databases as
variables and now reads ``CONSTRAINTS_DIR``, but it was not run on the
grade.
