Run 039: the locked bench at 0.909 ns
=====================================

Two of the eleven bench runs of the 1.1 GHz grade fail at a ``clk`` period
of 0.909 ns and pass at 1.0 ns, on release 2.0's RTL as on the grade's (run
038). We traced both with a probe module bound into the top of a private
build, not committed, which prints the slave's and the core's handshake
state and the bench's own stream variables on every edge. We also ran both
tests at 112 periods from 0.880 to 1.100 ns. Neither failure is a design
fault. In both the block does what the interface specification says, and
the bench relies on timing that holds at 1.0 ns but not at 0.909 ns.

The bench keeps time to 1 ps, so its half period of 0.4545 ns is rounded to
0.455 ns and the runs "at 0.909 ns" go at 0.910 ns. Sign-off's own log of
the run shows the same (``SIGNOFF clock clk 0.910000``). The times below are
the simulator's, and a ``clk`` count is the bench's count after that edge,
the number its messages print.

The ahb run
-----------

The step "LOAD cleared and set again" of the ahb test opens a load window,
then writes ``CTRL`` = 0 and ``CTRL`` = ``LOAD`` in one bus sequence. The
bench treats the input as closed until that sequence has returned.
Segment 16, a layer-norm row, waits at the input the whole time. At 0.910 ns
the events are these:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Edge
     - Event
   * - 3064.120
     - ``hclk``
     - The write of ``CTRL`` = 0 ends. The slave's load request falls, so
       the window is closed on ``hclk``.
   * - 3064.435
     - ``clk`` 3368
     - The first synchronizer stage takes the fall, 0.315 ns after the
       ``hclk`` edge.
   * - 3065.345
     - ``clk`` 3369
     - The core sees the request low.
   * - 3066.255
     - ``clk`` 3370
     - The core reports the window closed and drops its close request.
   * - 3066.620
     - ``hclk``
     - ``CTRL`` = ``LOAD`` is written, in the wait state of that write.
   * - 3067.165
     - ``clk`` 3371
     - ``in_ready`` rises, with beat 0 of segment 16 offered.
   * - 3067.620
     - falling ``clk``
     - The bench decides the handshake, still has ``input_closed`` set
       and reports the error.
   * - 3067.870
     - falling ``hclk``
     - The bench's bus sequence returns, and it clears ``input_closed``.
   * - 3068.075
     - ``clk`` 3372
     - Beat 0 of segment 16 is taken.
   * - 3069.120
     - ``hclk``
     - The write of ``CTRL`` = ``LOAD`` ends.
   * - 3071.620
     - ``hclk``
     - The slave has seen the window closed and raises its load request
       again.
   * - 3072.625
     - ``clk`` 3376
     - The core sees the new request. The row is open, so ``in_ready``
       stays high until its last beat.
   * - 3074.445
     - ``clk`` 3379
     - Beat 7 of segment 16 is taken, and ``in_ready`` falls on the same
       edge.

A few probe lines follow. Each holds the values and the cycle count just
before its edge, so ``c`` is one less than the count in the table.
``lreq_c`` is the core's view of the load request and ``win`` its window
status::

    CLK  3066.255 c3369 in_v 1 in_r 0 | lreq_c 0 win 1 closeq 1 | tb closed 1 seg 16 beat 0 offered 1
    CLK  3067.165 c3370 in_v 1 in_r 0 | lreq_c 0 win 0 closeq 0 | tb closed 1 seg 16 beat 0 offered 1
    ERROR 3067.62 ns (clk 3371): beat 0 of segment 16 taken while the input must be closed
    BENCH  3067.870 input_closed -> 0
    CLK  3068.075 c3371 in_v 1 in_r 1 | lreq_c 0 win 0 closeq 0 | tb closed 0 seg 16 beat 1 offered 1
    CLK  3073.535 c3377 in_v 1 in_r 1 | lreq_c 1 win 0 closeq 1 | tb closed 0 seg 16 beat 7 offered 1

The interface specification (Merlin-NLU interface, section Gamma and beta)
says that once ``LOAD`` is cleared the core sees the clear through its
synchronizer, reports the window closed and reopens its input, and that a
new load request starts only once ``hclk`` has seen the window closed. The
section When in_ready is high adds that a pending load request closes the
input at the next row boundary. The block does exactly that. It takes beat
0 after it has seen the clear and reported the window closed, and the new
request closes the input behind the last beat of that row. Since the clear
came after the window had opened, this is a second window, as the test
itself expects.

At 1.0 ns the block does the same. The write of ``CTRL`` = 0 ends at
3139.12 ns, ``in_ready`` rises at 3142.51 ns and beat 0 of segment 16 is
taken at 3143.51 ns, before the write of ``CTRL`` = ``LOAD`` ends at
3144.12 ns. The bench passes only because its sequence returns at 3142.87
ns, 0.14 ns before its decision at 3143.01 ns. Run 038's port traces show
the same opening of eight cycles at both periods (trace cycles 3347 to 3354
at 0.909 ns, 3414 to 3421 at 1.0 ns).

The race can be written down. Let E be the ``hclk`` edge that ends the
clearing write, T the ``clk`` period and φ the time from E to the next
``clk`` edge. The bench clears ``input_closed`` 1.5 ``hclk`` periods later,
at E + 3.75 ns, and it decides the first beat at E + φ + 3.5 T. It therefore fails whenever
φ + 3.5 T < 3.75 ns. With the bench's clock start times, φ is always 0.39 or
0.89 ns at 1.0 ns, so the margin there is at least 0.14 ns. At 0.910 ns φ is
0.315 ns at this step and the margin is -0.25 ns. The check would hold at
every phase only above 3.75 / 3.5 = 1.071 ns.

The step "new gamma, beta and a commit inside the window" ends its window
the same way, with ``CTRL`` = 0 followed by a refused gamma write, and there
segment 10 waits at the input. At 0.910 ns that step has φ = 0.735 ns and
passes, but it fails at 30 periods of the sweep. Counting both steps,
this condition predicted the outcome of all 112 runs of the sweep.

The commit run
--------------

In the commit case, block 3 is 50 GELU rows of 8 beats (segments 100 to
149), followed by 50 mixed rows of label 4. For each beat position from 0
to 7 the test writes the shadow set (11 register writes), waits for the
driver to stand at that beat of a block-3 row with nothing offered, commits
and waits for ``COMMIT_PENDING`` to clear. Between two positions the driver
runs freely, and a GELU row goes in at one beat a cycle. The bench waits at
most 2,000 cycles for each position.

Each step takes about 80 ns of bus work at either period, which is 80
``clk`` cycles at 1.0 ns and 88 at 0.910 ns. At 0.910 ns about one more GELU
row goes by in each step, so the rows of block 3 run out before position 7.
The row at which the driver stood for each position:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Positions 0 to 6
     - Position 7
     - Bench
   * - 1.100
     - 100, 106, 113, 119, 126, 132, 138
     - 144
     - pass
   * - 1.000
     - 100, 106, 113, 120, 127, 134, 140
     - 146
     - pass
   * - 0.980
     - 100, 106, 113, 120, 127, 134, 141
     - 147
     - pass
   * - 0.950
     - 100, 107, 114, 121, 128, 135, 142
     - 149, the last row of block 3
     - pass
   * - 0.948
     - 100, 107, 114, 121, 129, 136, 143
     - none
     - fail
   * - 0.944
     - 100, 106, 113, 120, 127, 134, 141
     - 148
     - pass
   * - 0.910
     - 100, 107, 115, 123, 131, 139, 146
     - none
     - fail

At 1.0 ns three rows of block 3 are left after position 7. At 0.910 ns the
commit for position 6 cleared at 5074.12 ns with the driver in row 148.
Rows 148 and 149 went in during the next shadow writes, and when the test
asked for position 7 at 5113.30 ns (``clk`` 5619) the driver was already on
segment 151, a label-4 GELU row::

    PENDING  5074.120 c5576 h2029 pending 0 seg 148 beat 1
    PAUSE  5113.300 c5619 pause_at 7 label 3 seg 151 lab 4 beat 0 offered 1
    CLK  5113.755 c5619 in_v 1 in_r 0 out_v 0 | row_open 0 mode 0 busy 00 credits 0 rows_pend 1 | seg 151 lab 4 beat 0 offered 1

During the 2,000 cycles from ``clk`` 5619 to 7618, the pause applies only to
block 3, so the driver sends segments 151 to 199 in order.
``COMMIT_PENDING`` stays 0, because no commit is written. The core takes
and returns these rows normally. A GELU row waits at the input behind a
buffered row that still has output to leave (segment 151 behind softmax
segment 150, ``in_ready`` low with 0 credits and a row pending), as the
section When in_ready is high says. The last beat goes in at about ``clk`` 7180.
By ``clk`` 7250 the core is empty, with ``in_ready`` high and nothing
offered::

    CLK  6597.965 c7250 in_v 0 in_r 1 out_v 0 | row_open 0 mode 0 busy 00 credits 0 rows_pend 0 | seg -1 lab -1 beat 0 offered 0 expq 0
    ERROR 6932.39 ns (clk 7618): block 3: the stream never reached beat 7

The test then writes the last commit regardless. Because every segment has
already been sent, its loop of random commits has nothing to run, so the
run counts 24 commits against 41 at 1.0 ns.

For every one of the 23 commits before the timeout the block followed the
interface specification (Merlin-NLU interface, section Configuration). It
closed its input at the next row boundary, let the rows it had taken
leave, applied the held set and reopened. ``COMMIT_PENDING`` read 1 for 9
to 51 ``hclk`` cycles, depending on the rows still inside, against 9 to 56
at 1.0 ns, where the same rows take more nanoseconds to drain. Every output
beat matched the model. The only error of the run is the timeout.

Periods
-------

Both tests ran at every even picosecond period from 0.880 to 1.100 ns and
at 0.909 ns, with the sign-off seed:

.. list-table::
   :header-rows: 1

   * - Periods (ns)
     - Runs
     - ahb failing
     - commit failing
   * - 0.880 to 0.928, and 0.909
     - 26
     - 24
     - 26
   * - 0.930 to 0.998
     - 35
     - 18
     - 8 (0.930 to 0.942, and 0.948)
   * - 1.000
     - 1
     - 0
     - 0
   * - 1.002 to 1.054
     - 27
     - 6 (1.002, 1.006, 1.010, 1.032, 1.040, 1.054)
     - 0
   * - 1.056 to 1.100
     - 23
     - 0
     - 0

The ahb failure depends on the phase of the two clocks at two bus steps, so
it comes and goes with the period, and it fails six times above 1.0 ns. The
commit failure depends on how many rows go by in each step. It fails at
every period up to 0.942 ns and once more at 0.948 ns, where the steps fall
one row later (see the table above).

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cause
     - Rule followed
     - Verdict
   * - ahb
     - The bench keeps the input marked closed until its bus sequence
       returns, 3.75 ns after the clearing write ends. The core can reopen
       sooner. At 0.910 ns its first beat is decided 0.25 ns before the
       bench clears the mark.
     - Merlin-NLU interface, sections Gamma and beta, and When in_ready is
       high
     - Bench assumption. It holds at 1.0 ns only through the bench's fixed
       clock phases, with 0.14 ns to spare.
   * - commit
     - The 50 GELU rows of block 3 last for eight positions only while
       each step passes about seven rows or fewer.
     - Merlin-NLU interface, sections Configuration, and When in_ready is
       high
     - Bench assumption. It holds at 1.0 ns with three rows to spare.

The bench is locked, so we changed nothing in it. The design needs no
change for either failure. Until the bench's runs at 0.909 ns pass,
sign-off's bench, coverage and mutant checks of the grade stay failed, as
run 038 lists.

Not checked
-----------

* The probes and the sweep ran on the grade's RTL in the project's
  simulator only. The sign-off runs, which use Verilator, were read from
  their logs at 0.909 ns and not swept. Release 2.0's RTL was not probed
  again, because run 038 found its traces equal to the grade's at both
  periods.
* Only the sign-off seed was run, and the ``hclk`` phase was left at the
  bench's own start time. The sweep gives a spread of phases, not every
  phase.
* The extra benches' failures at 0.909 ns (the memory-clock bench's ahb run
  and the configuration-copy bench's commit run, run 038) were not traced.
  We expect the same causes, but that was not shown.
* No netlist was simulated.
