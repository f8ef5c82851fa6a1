Run 033: the derivative's hand-off views and their checks
=========================================================

The derivative had no views yet, so its release could not be checked
against the requirements' hand-over list. We built them the way release
1.4's are built, with the same scripts, and ran every view check and the
extra benches on the netlists. The layout is run 029's routed database of
``merlin_nlu_x8`` (a copy of that build, read-only), whose routed DEF equals
run 030's. The views went into ``build/x8-views-try/views``.

What changed
------------

``x8/views.mk`` holds the derivative's targets: ``x8-views``,
``x8-check-liberty``, ``x8-check-views`` (pins, chain description, fresh
read of the views, spare report) and ``x8-netlist-benches``. The database,
the synthesized netlist and the output folder are variables, by default the
derivative's own build and ``build/x8/views``. ``make signoff`` now runs
these four targets on the derivative after its other checks (commits
263269c and 126681f).

The shared scripts took the block name ``merlin_nlu`` and the 4-lane plan as
fixed. They now take settings whose defaults are the old behaviour:

.. list-table::
   :header-rows: 1

   * - Script
     - New setting
   * - ``flow/views.tcl``, ``scripts/check_liberty.tcl``,
       ``scripts/read_views.tcl``
     - ``VIEWS_NAME``, the views' and model's name (``merlin_nlu``); the
       view writer stops if the database's block has another name
   * - ``scripts/check_pins.py``
     - ``--lanes`` (8), ``--band-rule`` (``track``), ``--scan-chains``
       (no check), ``--gds`` (no check) for M7 over the middle third
   * - ``scripts/check_full_scan.py``
     - ``--chain-count`` (no check)
   * - ``scripts/spare_report.tcl``
     - ``SPARE_STITCHED=1``, for spare flops on the chains

The spare report needed the last one. The derivative's 101 spare flops take
``scan_en`` and a chain link, so the report counted all of them as used by a
change (``861 spare cells, 101 used``). With the setting, only a flop's D
pin tells a use, and the report reads ``861 spare cells, 0 used``.

The sign-off command's notes on closing ask for one corner a session when a
block's models are written, and for an SDC without ``set_driving_cell``.
``flow/views.tcl`` already writes each model in a session of its own, and
``constraints/views.sdc`` sets no driving cell, so neither changed. A top
read of the three models shows each corner's own clock to output (447.3,
315.5 and 241.5 ps to ``out_data[0]`` at SS, TT and FF).

Release 1.4's views stay as they were
-------------------------------------

We built release 1.2's and release 1.4's views from run 029's databases
with the scripts before and after the change. Every view file is the same
byte for byte, and so are the check reports but for the path of the
model in their first line. Release 1.4's views also equal the ones run 029
wrote, but for the spare report's first line, which names the database's
path. ``make -n`` of the 4-lane view targets, ``make checks`` and
``make eco2-checks`` gives the same commands before and after.

.. list-table::
   :header-rows: 1

   * - Release 1.4 view
     - Before
     - After
   * - ``merlin_nlu.lef``, ``merlin_nlu_pins.tcl``, ``merlin_nlu.v``, GDS
     - run 029's files
     - equal
   * - ``merlin_nlu_SS.lib``, ``_TT``, ``_FF`` and the three SPEF files
     - run 029's files
     - equal
   * - SDC of both modes, chain description
     - run 029's files
     - equal
   * - Liberty check, largest difference at SS, TT, FF
     - -1.49, -1.50, -1.51 ps
     - the same

``make released-check-netlists`` passed on the changed Makefile and flow
files (release 1.2's netlist ``7f908b79...`` and ECO 1's reference netlist
both OK).

Views and their checks
----------------------

``make x8-views x8-check-liberty x8-check-views`` took 27 seconds and
passed. The files are ``merlin_nlu_x8.gds``, ``.lef``, ``.v``,
``_SS.lib``, ``_TT.lib``, ``_FF.lib``, the three SPEF files,
``_pins.tcl``, ``_func.sdc``, ``_shift.sdc``, ``_scan_chains.txt`` and
``_spares.txt``. The GDS is run 029's own, and the model's cell and library
carry the derivative's name (``merlin_nlu_x8``, ``merlin_nlu_x8_SS``).

The Liberty check compared 2,808 port arcs at each corner, 128 more than
release 1.4 for the 8 extra scan pairs. The limit is 10 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs
     - Worst arc
     - Model minus block
   * - SS
     - 2,808
     - ``in_valid`` setup, rising, against ``clk``, 20 ps slew
     - -1.93 ps
   * - TT
     - 2,808
     - ``in_valid`` setup, falling, against ``clk``, 20 ps slew
     - -1.94 ps
   * - FF
     - 2,808
     - ``in_valid`` setup, rising, against ``clk``, 20 ps slew
     - -1.93 ps

The pin check on the abstract and the pin file passed 19 of 19 items:

::

    PASS  abstract lane bands: lane i's in_data and out_data bits in band i of 14.985 um, stream controls within 3.746 um of the band 3/4 line
    PASS  abstract lane tracks: out_data[8i+j] level with in_data[16i+j] for j below 8
    PASS  abstract scan pairs: scan_in[i] and scan_out[i] for i from 0 to 31, all on the south edge
    PASS  middle third M7: no pin or obstruction on M7 over x 79.92 to 159.84 um
          GDS merlin_nlu_x8: 239.760 x 119.880 um, 10553 M7 shapes (layer 70)
    PASS  GDS middle third M7: 0 of 10553 M7 shapes over x 79.92 to 159.84 um
    19 passed, 0 failed

The pin file gave the same band, track and scan pair results. The chain
description holds 32 chains (30 on ``clk``, chains 14 and 26 on ``hclk``,
326 to 422 flops), and the full-scan check of the hand-off netlist found
13,248 of its 13,252 flops on them, with the 4 reset synchronizer flops off
as allowed. The fresh read linked the netlist's 91,734 instances with a
model each, found the 356 signal pins in the abstract, the three models and
the netlist alike, and timed a top around the block at all three corners.

Extra benches on the netlists
-----------------------------

``make x8-netlist-benches`` read the extra benches from the derivative's
sign-off configuration and ran them on its synthesized netlist and on the
netlist of run 029's routed database. Its first pass read three benches
and passed all 18 runs in 41 seconds. The configuration then gained a
fourth bench (core resets over the end of pass one of a softmax row), and a
second pass ran 22 runs, all passing:

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Synthesized
     - Layout
   * - 1, reset assertions
     - ``resets``
     - pass
     - pass
   * - 2, memory clock checker
     - ``workload``, ``softmax``, ``layernorm``, ``mixed``, ``ahb``,
       ``resets``
     - pass
     - pass
   * - 3, lane configuration copies
     - ``commit``, ``resets``
     - pass
     - pass
   * - 4, exponential sum's done flag
     - ``functional``, ``scan``
     - pass
     - pass

The workload run on the layout netlist read 287, 151 and 128 cycles a row
and a GELU latency of 11, as on the RTL.

What stays unchecked
--------------------

Synthesis flattens the lane modules, the trees and the exponential sum, so
the checkers that bind to them do not run on a netlist. On both netlists
bench 1 keeps its clock gate assertions (280 gates) and drops those of the
six lane and tree modules. Bench 2 keeps its checker on all 8 memories.
Benches 3 and 4 drop their checkers entirely, so on the netlists they check
the ports only, as the 4-lane benches do for the modules that they bind to.

The views were built from run 029's layout, not from the derivative's own
build folder, which is being rebuilt, and ``make signoff`` with the new
line has not run yet. Its figures must come again from the release run.
