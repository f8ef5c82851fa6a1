Run 004: first full sign-off
============================

The whole sign-off command ran once on the layout of run 003 (final DEF and
GDS, both modes, SS, TT and FF), with four jobs. It took 25 minutes and ended
``SIGNOFF FAIL`` with 26 checks passed and three failed: ``electrical``,
``goals`` and ``record``. Timing, clocks, routing, DRC, LVS, power and IR drop
passed.

Failing items
-------------

``electrical`` failed on one item::

    FAIL  electrical   12 of 13 items passed, 373 s
            fail port_buffers: 20 ports meet logic with no buffer or pad between: scan_out[0], scan_out[11], scan_out[12], scan_out[14], scan_out[15] and 15 more

The flow buffers every port during global placement, but the scan chains
are stitched only afterwards, and the stitch connected each ``scan_out`` to
the output net of its chain's last flop. The stitch now puts a buffer of its
own at every scan output (``flow/scan_stitch.tcl``).

``goals`` failed on the three throughput figures, which are the 8-lane
bounds, while ``LANES`` is 4 (run 001)::

    FAIL  goals        1 of 4 items passed, 0 s
            fail bench_softmax_row_cycles: 537 (at most 300)
            fail bench_layernorm_row_cycles: 273 (at most 160)
            fail bench_gelu_row_cycles: 256 (at most 128)

Against the restated 4-lane bounds (600, 320 and 256) all three are met.
GELU latency is 12 cycles against 12.

``record`` could not run, because ``runs/signoff.csv`` has no row yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for merlin_nlu: run once with --record, and commit it

All three stand in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +24.7
     - +22.9
   * - func, TT
     - +214.6
     - +15.4
   * - func, FF
     - +299.7
     - +8.4
   * - shift, SS
     - +201.8
     - +22.9
   * - shift, TT
     - +318.2
     - +15.4
   * - shift, FF
     - +383.9
     - +8.4

No endpoint fails, so every TNS is 0. The flow's own final report at two
corners gave +18.9 ps of setup at SS and +8.5 ps of hold at FF, within 6 ps
and 0.2 ps of these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - mean register clock arrival, ``clk`` at SS, TT, FF
     - 234, 171, 135 ps
   * - register clock skew (sign-off, registers only)
     - 29 ps
   * - insertion and skew with the memory clock pins, ``clk`` at SS
     - 240 to 289 ps, 49 ps (flow's timer, run 003)
   * - clock slew at registers, TT
     - 26 ps
   * - port register skew, ``clk`` at SS
     - 13 ps (at most 50)
   * - placed cells, fill and taps aside
     - 57,317 (47,648 after synthesis)
   * - cell area, macro area
     - 8,350 um2, 2,247 um2
   * - utilization (cells, taps and macros over the core)
     - 57.1%
   * - wire length, vias
     - 296,133 um, 522,114
   * - router violations, DRC violations
     - 0, 0
   * - power on the workload (TT)
     - 70.9 mW, of which memories 60.9 mW
   * - static IR drop, VDD and VSS
     - 2.30% (16.1 mV), 2.12% (14.8 mV)

What was not checked
--------------------

The memories have a typical view only, so every path through them, the power
and the IR drop are estimates. The DRC deck ran on 40 of the die's 200
windows, and asap7 has no LVS deck, so LVS traced metal to the cells' pins
only. The 21,243 DRC markers in rules that stock blocks break too were not
judged. The equivalence and RTL checks held ``scan_en`` at 0 and left the scan
outputs out. The project's own checks (``make checks``) did not run in this
run.
