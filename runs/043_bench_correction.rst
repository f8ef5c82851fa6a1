Run 043: the bench's clock-ratio correction
===========================================

Run 039 found two timing assumptions of the locked bench that fail the
grade at 0.909 ns and release 2.0's RTL too. We corrected both in one patch,
``tb/clock_ratio.patch``, written against the locked bench and applied
first in the grade's bench chain: the locked bench, the correction, ECO 1's
bench patch, the derivative's patch and the module name. The later patches
still apply without a change (only their line offsets move). The locked
bench itself, and the bench of releases 1.2 to 2.0, stay as they were.

The patch adds 41 lines and removes 2 in ten hunks, all in the ``ahb``
and ``commit`` tests and the bus tasks they use. The two removed lines
come back changed: the commit run's timeout message, now with the number
of commits, and the end of the mark in ``close_window``, now only while
the corrected rule is off. The patch leaves the bench's time precision
alone, so the grade's runs "at 0.909 ns" still go at 0.910 ns, and the
sweep below covers 0.908 and 0.909 ns as well.

The ahb run
-----------

The interface specification (Merlin-NLU interface, sections Gamma and beta,
and When in_ready is high) lets the core reopen its input once it has seen
``LOAD`` cleared through its two-flop synchronizer, and a new load request
closes the input only at the next row boundary. The locked bench kept its
mark ``input_closed`` until its bus sequence returned, 1.5 ``hclk``
periods after the clearing write had ended. With the correction, an OKAY
write of ``CTRL`` with ``LOAD`` clear ends the mark on the third rising
``clk`` edge after the ``hclk`` edge that ends the write, in every step of
the ``ahb`` test from the first that clears ``LOAD`` inside a sequence. A
beat on the fourth edge is the earliest that a core with that synchronizer
can take, and the specification now says so. The mark is still set when
the window is seen open, as before, and every other check of the run is
unchanged. After each of the two clearing sequences the bench also fails
if the mark has not ended.

The first version of the correction ended the mark on the ``hclk`` edge
itself. The review (design review, C6) showed that a core reopening
without its synchronizer then passed at all 112 periods, so the mark now
waits for the synchronizer, and that core is the third fault below.

We traced the final version with the reviewer's probe, bound into a
private build (not committed, as in run 039). At 0.910 ns, in the step
"LOAD cleared and set again":

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Before (locked bench)
     - After (corrected)
   * - 3064.120
     - ``hclk``: the write of ``CTRL`` = 0 ends, mark stays set
     - the same
   * - 3066.255
     - ``clk`` 3370, the core reports the window closed
     - the same, and the mark ends on this third ``clk`` edge
   * - 3067.165
     - ``in_ready`` rises with beat 0 of segment 16 offered
     - the same
   * - 3067.620
     - the bench decides the handshake with the mark set: "beat 0 of
       segment 16 taken while the input must be closed"
     - the bench decides the handshake with the mark clear
   * - 3067.870
     - the sequence returns and the mark ends
     - the sequence returns
   * - 3068.075
     - ``clk`` 3372, beat 0 taken
     - the same, and the run goes on to pass

The core's ports are the same in both columns, as the port traces below
show. In the step "new gamma, beta and a commit inside the window" the
write ends at 2801.620 ns and the mark at 2804.175 ns, and at the end of
the test ``close_window`` ends it at 3250.985 ns, where it used to end
1.25 ns before the write did (design review, C9).

The commit run
--------------

For each beat position the test writes the next shadow set (11 register
writes), waits for the stream to stand at that position of a block-3 row,
commits and waits for ``COMMIT_PENDING`` to clear. In the locked bench the
stream runs freely between two positions, so at 0.910 ns block 3's 50 GELU
rows ran out before position 7. With the correction, once a commit has
cleared, the stream waits at the next position while the next set is
written, then that row goes on and the stream stops at the same position
of the following row. Each commit therefore still meets GELU beats in
flight, and each block uses two or three rows a position at any period.
The timeout message gives the number of commits made.

The first version held the stream at the next position until the commit
itself, so positions 1 to 7 were committed after about 40 idle cycles
with no beat inside (design review, C7). The probe gives, for the final
version, the block-3 row at each position and the GELU beats inside at
each commit:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Bench
     - Block 3, positions 0 to 7
     - GELU beats inside at positions 1 to 7
   * - 0.910
     - locked
     - 100, 107, 115, 123, 131, 139, 146, none (fails after 24 commits)
     - 3 to 5
   * - 0.880
     - corrected
     - 100, 103, 107, 111, 115, 118, 121, 124
     - 3 to 4
   * - 0.910
     - corrected
     - 100, 103, 107, 111, 114, 117, 120, 123
     - 4
   * - 1.000
     - locked
     - 100, 106, 113, 120, 127, 134, 140, 146
     - 3 to 5
   * - 1.000
     - corrected
     - 100, 103, 106, 109, 112, 115, 118, 121
     - 5
   * - 1.100
     - corrected
     - 100, 103, 106, 109, 112, 115, 118, 121
     - 4 to 5

At 0.880 ns, the slowest step of the sweep, block 3 ends its positions at
row 124 with 25 rows to spare. The locked bench's figures are run 039's
and the reviewer's.

The sweep
---------

``make x8-1100-bench-sweep`` runs the ``ahb`` and ``commit`` runs of the
main bench, the memory-clock bench's ``ahb`` run and the copy bench's
``commit`` run at 112 periods, 0.880 to 1.100 ns by 2 ps and 0.909 ns, on
release 2.0's RTL and on the grade's. Before the correction each RTL runs
its own released bench. After it both run the corrected chain. In every
phase the two RTLs' port traces are compared at every period::

    before main: 112 periods from 0.880 to 1.100 ns
    run            side        passed  failed  failing periods (ns)
    +test=ahb      reference       64      48  0.880, 0.882, ... 0.998, 1.002, 1.006, 1.010, 1.032, 1.040, 1.054
    +test=ahb      grade           64      48  (the same 48 periods)
    +test=ahb      traces         112       0  clk traces equal
    +test=commit   reference       78      34  0.880 to 0.942 by 2 ps, 0.909, 0.948
    +test=commit   grade           78      34  (the same 34 periods)
    +test=commit   traces         112       0  clk traces equal

    after main: 112 periods from 0.880 to 1.100 ns
    +test=ahb      reference      112       0  none
    +test=ahb      grade          112       0  none
    +test=ahb      traces         112       0  clk traces equal
    +test=commit   reference      112       0  none
    +test=commit   grade          112       0  none
    +test=commit   traces         112       0  clk traces equal

.. list-table::
   :header-rows: 1

   * - Bench, run
     - Before, release 2.0
     - Before, grade
     - After, release 2.0
     - After, grade
   * - main, ``ahb``
     - 64 of 112
     - 64 of 112
     - 112 of 112
     - 112 of 112
   * - main, ``commit``
     - 78 of 112
     - 78 of 112
     - 112 of 112
     - 112 of 112
   * - memory clocks, ``ahb``
     - 64 of 112
     - 64 of 112
     - 112 of 112
     - 112 of 112
   * - configuration copies, ``commit``
     - 78 of 112
     - 78 of 112
     - 112 of 112
     - 112 of 112

The two extra benches fail at exactly the periods of the main bench,
because they bind their checkers into the main bench and run its ``ahb``
and ``commit`` tests. Their errors are the main bench's ("beat 0 of segment
16 taken while the input must be closed", "block 3: the stream never
reached beat 7"). The cause is the same, so the correction reaches them
through the bench chain and their own files needed no change. The full
failing lists are in the sweep's summaries
(``build/x8_1100-sweep/{before,after}/*/summary.txt``).

Port traces
-----------

``make x8-1100-port-compare X8_1100_COMPARE_BENCH=locked`` ran release
2.0 with its locked bench against the grade with the corrected chain, at
1.0 and 0.909 ns. The output-port traces of the nine other runs are equal
at both periods, so the correction changes none of them. The ``ahb``
traces are equal too (the correction changes only the check), and the
``commit`` traces differ from line 186 (1.0 ns) and 177 (0.909 ns), where
the stream now waits at the next position::

    1.0 ns   09   +test=ahb                    5106     2034  equal
    1.0 ns   10   +test=commit                 7894     3149  differ, hclk from line 186
    0.909 ns 09   +test=ahb                    5346     1937  equal, bench failed: reference
    0.909 ns 10   +test=commit                 7954     2886  differ, hclk from line 177, bench failed: reference
    port compare: 19 of 22 runs equal with both benches passing

The target now runs release 2.0's RTL with the corrected chain by
default, so that both sides run the same bench, and there all 22 pairs are
equal with both benches passing (``port compare: 22 of 22 runs equal with
both benches passing``).

Faults
------

Three deliberate faults, each a patch listed as a ``[[fault]]`` of the
grade's sign-off configuration, check that the corrected runs still catch
a bad core. With the first (``tests/faults/beat_in_load_window.patch``)
the input port reopens while the load window is open. With the second
(``tests/faults/commit_in_open_row.patch``) a commit is applied as soon as
its request reaches the core, while a row is open. The third
(``tests/faults/reopen_before_sync.patch``, from the review's C6 and C11)
lets the input follow the fabric side's load request without its
synchronizer, so it reopens too soon after ``LOAD`` is cleared. The first
version of the correction passed it at all 112 periods. The ``ahb`` and
``commit`` runs at 0.910 ns with the final version:

.. list-table::
   :header-rows: 1

   * - Fault
     - ``ahb``
     - ``commit``
     - First error
   * - beat in the load window
     - fails, 96 errors
     - passes
     - "window open with 1 rows still to leave"
   * - commit in an open row
     - fails, 1 error
     - fails, 447 errors
     - output mismatches from segment 2 on
   * - reopen before the synchronizer
     - fails, 6 errors
     - passes
     - "beat 0 of segment 10 taken while the input must be closed"

The ``commit`` run has a single load window with no row waiting, so only
the second fault touches it.

Sign-off runs and their memory
------------------------------

We rebuilt release 1.2 and the grade to GDS in the working tree (release
1.2's DEF md5 2e25e415..., the grade's d03f23c5..., both to the digit) and
ran a whole sign-off run on each, side by side, each under
``scripts/peak_memory.py``, which samples the resident memory of the run's
process tree every second. The machine's own use was sampled every five
seconds beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Peak (GB)
     - At minute
     - Length (minutes)
   * - ``merlin_nlu``
     - SIGNOFF PASS, 29 passed
     - 15.85
     - 4.5
     - 43.8
   * - ``merlin_nlu_x8_1100``
     - SIGNOFF PASS, 30 passed
     - 19.29
     - 5.8
     - 76.0

The two peaks add up to 35.1 GB, within the 37.6 GB that leaves a fifth of
the machine's 47 GB spare, and the machine's use never passed 27.7 GB while
both ran beside a bench sweep. So ``make signoff`` now lets one 4-lane
and one eight-lane run overlap.

The grade's run is not a result of the final bench. It started with the
first version of the correction, and the grade's sources were rebuilt with
the final version while it ran, so it is not known which version each
check read, and it had two faults listed, not three. Its bench (15 of 15),
netlist runs (22 of 22), coverage (99.8% of lines and 99.2% of branches)
and mutants (29 of 30, with mutant 3 the survivor, and 27 of 30 by the main
bench alone) passed. Run 044 signs the grade off on the final bench.
