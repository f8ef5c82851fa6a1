Run 038: the grade against release 2.0 at the ports
===================================================

The 1.1 GHz grade ``merlin_nlu_x8_1100`` promises release 2.0's cycle
behaviour, so the top can take either macro. Today its RTL is release 2.0's
under another top name, but stage boundaries may later move inside a unit
through a patch that only the grade's sources apply. We want a check that
holds the two at the ports whatever that patch does, cycle by cycle and on
every bench run.

The comparison
--------------

``tests/x8_1100/port_trace.sv`` is bound into the top of each build and
writes one line per ``clk`` cycle from the first edge after ``rst_n`` is
released (cycle number, ``in_ready``, ``out_valid``, ``out_data``,
``out_last``) and one line per ``hclk`` cycle from the first edge after
``hrst_n`` (``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``). Each line holds
the values just before the edge. The later resets of the resets run are
traced like any other cycle.

``make x8-1100-port-compare`` (in ``x8_1100/compare.mk``) reads the source
and bench lists and the bench runs from both design descriptions, so a
future RTL patch of the grade is picked up through its own sources. It runs
the eleven bench runs of each description with the same plusargs and
simulator seed, on release 2.0's sources and on the grade's, and compares
the two ``clk`` traces and the two ``hclk`` traces of each run with
``cmp``. A run counts only when both benches print ``BENCH PASS`` and both
traces exist, are not empty and are equal.

Sign-off runs each design's bench at that design's own period (1.0 ns for
release 2.0, 0.909 ns for the grade). The number of ``clk`` cycles that a
crossing takes depends on the ratio of the two clocks, so the two builds
are only comparable under the same clocks. Every run therefore goes at
both periods, 22 runs in all. With four jobs the 44 simulations took
about 15 s, on the sources of commit cd90756 (``rtl/``, ``tb/``, ECO 1's
patches and both bench patches as committed).

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles at 1.0 ns
     - ``hclk`` cycles
     - Traces
     - ``clk`` cycles at 0.909 ns
     - ``hclk`` cycles
     - Traces
   * - workload
     - 8,320
     - 3,319
     - equal
     - 8,462
     - 3,071
     - equal
   * - softmax
     - 5,329
     - 2,123
     - equal
     - 5,346
     - 1,937
     - equal
   * - layernorm
     - 7,499
     - 2,991
     - equal
     - 7,786
     - 2,825
     - equal
   * - gelu
     - 2,488
     - 987
     - equal
     - 2,524
     - 909
     - equal
   * - mixed
     - 2,035
     - 805
     - equal
     - 2,082
     - 748
     - equal
   * - stalls, seed 1
     - 2,426
     - 962
     - equal
     - 2,486
     - 895
     - equal
   * - stalls, seed 2
     - 2,566
     - 1,018
     - equal
     - 2,571
     - 926
     - equal
   * - framing
     - 4,374
     - 1,741
     - equal
     - 4,573
     - 1,655
     - equal
   * - ahb
     - 5,106
     - 2,034
     - equal
     - 5,346
     - 1,937
     - equal, bench fails on both
   * - commit
     - 7,574
     - 3,021
     - equal
     - 7,615
     - 2,762
     - equal, bench fails on both
   * - resets
     - 11,577
     - 4,618
     - equal
     - 12,098
     - 4,390
     - equal

The two traces of each of the 22 runs are equal, so the grade's RTL gives
release 2.0's output stream beat for beat and cycle for cycle on every run.
The target still fails, because two bench runs fail at 0.909 ns on both builds::

    0.909 ns 09   +test=ahb                    5346     1937  equal, bench failed: reference grade
    0.909 ns 10   +test=commit                 7615     2762  equal, bench failed: reference grade
    port compare: 20 of 22 runs equal with both benches passing

The workload run prints the figures of run 036 at 1.0 ns (287, 151 and 128
cycles a row, a GELU latency of 11, traffic from 1,437 to 8,342 ns) and
those of sign-off's own bench check of the grade at 0.909 ns (the same
cycle counts, 1,435 to 7,712 ns).

The two bench failures at 0.909 ns
----------------------------------

Both failures come with release 2.0's RTL as well, at the same cycles as
in sign-off's bench check of the grade (below), so they do not come from
a difference between the builds. They come from running the locked bench
with a clock ratio of 2.75 instead of 2.5.

In the ahb run the bench sets ``CTRL.LOAD``, waits for the window, then
clears ``LOAD`` and sets it again in one bus sequence, and treats the input
as closed until that whole sequence has returned. A probe in the build
folder showed the ``CTRL`` writes completing at 3061.62 ns (0) and 3066.62
ns (``LOAD``), and the core taking a beat at 3067.62 ns (clk 3371), after it
had seen ``LOAD`` clear and before the bench had marked the input open
again. The interface specification says that the core reopens its input
once it sees the clear, so the block behaves as specified here, and the
bench's expectation holds only while the core is slow enough in ``hclk``
terms. The commit run stops at clk 7618 with "block 3: the stream never
reached beat 7". We did not find its cause.

The bench is locked, so we changed nothing. Until the bench runs at 0.909
ns pass, sign-off's bench, coverage and mutant checks of the grade fail.

Seen to fail
------------

We copied the grade's sources to ``build/x8_1100-compare/bad/src``, changed
the reset value of ``out_last`` in ``nlu_out_port.sv`` from 0 to 1, pointed
a copy of the grade's description at that copy and ran the target with
``X8_1100_COMPARE_GRADE`` set to it. Every bench run of the bad copy passed
at 1.0 ns, because the bench reads ``out_last`` only with ``out_valid``. The
comparison failed on all 22 runs::

    1.0 ns   01   +test=workload               8320     3319  differ, clk from line 1
    ...
    port compare: 0 of 22 runs equal with both benches passing

In the workload run the two ``clk`` traces differ in the first 1,711 lines,
up to the first output beat. On a copy of the good results,
``x8-1100-port-table`` also failed on a ``clk`` trace cut to 8,000 lines
("differ, clk from line 8000") and on an empty ``hclk`` trace ("hclk trace
missing or empty").

Bench, coverage and mutants against release 2.0
-----------------------------------------------

``signoff run signoff/merlin_nlu_x8_1100.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/g-bench`` ended::

    FAIL  bench        13 of 15 items passed, 714 s
            fail run/test=ahb: BENCH FAIL: 1 errors, after: ERROR 3067.62 ns (clk 3371): beat 0 of
            segment 16 taken while the input must be closed
            fail run/test=commit: BENCH FAIL: 1 errors, after: ERROR 6932.39 ns (clk 7618): block 3:
            the stream never reached beat 7
    ERROR coverage     1 of 2 items passed, 734 s
    ERROR mutants      0 of 1 items passed, 752 s
    figures: bench_softmax_row_cycles=287 bench_layernorm_row_cycles=151 bench_gelu_row_cycles=128
             bench_gelu_latency_cycles=11 bench_traffic_start_ns=1435 bench_traffic_end_ns=7712

Coverage and mutants stop before measuring anything, because they need
every run to pass with no mutant on. Among the extra benches, the
memory-clock bench fails its ahb run and the configuration-copy bench its
commit run. The assertion bench, the other runs of these two and the
exponential sum's reset bench pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 032 and 036)
     - Grade, this run
   * - main bench runs passing
     - 11 of 11
     - 9 of 11 (ahb and commit fail)
   * - rows: softmax, layer norm, GELU
     - 287, 151, 128 cycles
     - 287, 151, 128 cycles
   * - GELU latency
     - 11
     - 11
   * - lines covered
     - 99.8% (969 of 971)
     - not measured
   * - branches covered
     - 99.2% (392 of 395)
     - not measured
   * - mutants caught, with the extra benches
     - 29 of 30, control 20 of 20, survivor 3
     - not measured
   * - mutants caught, bench alone (release)
     - 28 of 30 with mutant 3 proved, control 20 of 20, survivors 10 and 14
     - not measured

No survivor of the grade is known yet. Its RTL below the top is release
2.0's, so we expect the same draw and the same survivors (mutant 3, which
no output shows, and mutants 10 and 14, which the assertion bench
catches), but that stays to be seen once the bench runs at 0.909 ns pass.

Scan chains and spares
----------------------

The grade's first synthesis has 13,151 registers. Traced from their clock
pins through the clock gates and buffers to the ports, with the netlist
reader of ``scripts/check_full_scan.py``, 12,521 are on ``clk`` and 630 on
``hclk``. Two flops in each domain are the reset synchronizers, which stay
off the chains. The derivative's spare script adds one ``clk`` spare flop
to each of its 76 clusters, and an ``hclk`` spare flop to each cluster
whose tile holds ``hclk`` registers, which depends on placement (at most
76).

.. list-table::
   :header-rows: 1

   * - Clock
     - Synthesized flops on chains
     - Spare flops
     - Total
     - Room (chains of 450)
     - Placed chains
   * - ``clk``
     - 12,519
     - 76
     - 12,595
     - 13,500 (30)
     - 314 to 450, five at 450
   * - ``hclk``
     - 628
     - 29 in the layout, at most 76
     - 657
     - 900 (2)
     - 327 and 330

The placed chain report of the grade's current layout
(``scan_chains.txt`` of its flow) holds 12,595 flops on ``clk``, exactly
the count above, and 657 on ``hclk``, which gives the 29 ``hclk`` spares
of that placement. With at most 76 of them the ``hclk`` chains would still
hold 704 flops against 900. The flops fit
the 32 chains with 905 to spare on ``clk`` and 243 on ``hclk``, and the
stitcher already keeps every chain at 450 or less. Release 2.0 had the same
12,595 ``clk`` flops, 655 on ``hclk`` (27 spares), and nine chains at 450.
A moved stage boundary of about 32 flops a lane (256 in all) would still
fit, on average, in the ``clk`` chains.

Not run
-------

* The comparison covers the RTL of both builds. The synthesized and
  routed netlists of the grade were not compared at the ports.
* The extra benches were not run with the trace bound in.
* The cause of the commit run's failure at 0.909 ns was not found.
* Coverage and mutants of the grade have no figures, since sign-off's
  bench runs at 0.909 ns fail.
* The spare flops were counted from the spare script and the placed chain
  report, not from a netlist of the placed layout.
