Merlin-NLU verification
=======================

The top-level testbench (``tb/merlin_nlu_tb.sv``) drives Merlin-NLU only at
its ports and checks it against the interface document (Merlin-NLU
interface) and the reference model. The model is never run by the bench.
Instead ``tests/gen_cases.py`` runs it ahead of time and writes every input
beat, every expected output beat and every register set into
``tests/cases/``, which the bench reads with ``$readmemh``. The format is
described in ``tests/cases/README.rst``. The bench was written from the
documents, without reading the RTL beyond the top's port list.

Sign-off builds the bench with Verilator and runs it once for each run in
the table below, with ``+period_ns=1.0`` added. Every run ends with
``BENCH PASS`` or ``BENCH FAIL`` and a count of its checks.

How the bench works
-------------------

``clk`` takes its period from ``+period_ns``, and ``hclk`` runs at 2.5 ns,
started 0.37 ns later so that the two never share an edge. Every input
changes on a falling edge, and every output is judged at the falling edge,
half a cycle before the rising edge that takes it. This keeps the bench
valid on netlists. Both resets are low from time zero and are released after
twelve and ten cycles of their clocks. No output is judged before its reset
has been low for four cycles.

The stream side sends segments. A segment is a group of input beats that
ends where a row ends, usually one row. When its first beat is taken, its
expected output beats join a queue, and every output beat is compared with
the head of that queue, ``out_last`` included. This also checks that rows
leave in order and that no beat is lost or added. The expected beats of a
segment can come in up to eight variants, for rows whose configuration
depends on when a commit or a load window lands. Each variant stands for
one generation of the configuration. The test gives every segment a range
of generations when its first beat is taken, and a row must match one of
them entirely. Once a row has matched a later generation, no later row may
match an earlier one.

The AHB side is a pipelined master with a small interconnect. ``ahb_hready``
comes from the slave that owns the data phase: Merlin-NLU, a second slave
with a programmable number of wait states, or none. So a transfer can be
presented while another slave stalls the bus, and a transfer can be taken on
the bus while Merlin-NLU is in reset.

A run fails when any check fails, when it runs longer than 60,000 ``clk``
cycles, or when no output beat appears for 5,000 cycles while rows are
expected.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Rule
   * - every output beat equals the model, with ``out_last``, in row order
     - Output stream
   * - a stalled output beat holds its data and ``out_last``
     - Output stream
   * - ``in_ready`` is low in the cycle after the last beat of a softmax or
       layer-norm row
     - When in_ready is high
   * - the first beat of a GELU row is taken only when no softmax or
       layer-norm beat is still inside
     - When in_ready is high
   * - every GELU beat that sees ``out_ready`` high from input to output
       leaves within 12 cycles, and within exactly 11 at 8 lanes once
       ``out_ready`` has been high for 32 cycles
     - Latency and throughput
   * - no more than 12 GELU beats are inside at once
     - When in_ready is high
   * - ``in_ready`` and ``out_valid`` are low from the fifth cycle of a core
       reset, ``in_ready`` stays low for three cycles after it, and stays low
       while the core holds no configuration
     - Resets, When in_ready is high
   * - ``in_ready`` and ``out_valid`` are never unknown after reset
     - Resets
   * - ``ahb_hreadyout`` is low from the fifth cycle of a fabric reset
     - Resets
   * - every AHB response has the expected kind and shape: OKAY with no wait
       state, ERROR as one cycle with ``ahb_hreadyout`` low and
       ``ahb_hresp`` high followed by one with both high
     - AHB-Lite slave
   * - no beat is taken while the load window is open
     - Gamma and beta

Runs
----

Cycle counts are at 8 lanes. Review cases are named as in the Merlin-NLU
design review, R1 to R18 from its plan review and S1 to S6 for cases 1 to 6
of its second review.

.. list-table::
   :header-rows: 1
   :widths: 14 56 18 12

   * - Run
     - What it does and checks
     - Review cases
     - Cycles
   * - ``+test=workload``
     - Twelve back-to-back 1,024-element rows each of softmax, layer norm
       and GELU with ``out_ready`` high. Prints the four figures below and
       fails when a goal is missed. Its activity is the one used for power.
     - R1, R14
     - 8,200
   * - ``+test=softmax``
     - Rows of 8, 64, 200, 512 and 1,024 elements at scales 0, 23, 92, 1,477
       and 65,535, with equal rows at 0, -32,768 and 32,767, rows holding
       both extremes, rows with one dominant element (which saturate at
       255), random and narrow rows.
     -
     - 5,100
   * - ``+test=layernorm``
     - Gamma and beta loaded through the load window, two sets. Rows of 8,
       64, 200, 1,000 and 1,024 elements with ``LN_SHIFT`` 0, 4, 8, 12 and
       15: equal rows at both extremes, at 0 and at -1,234 (zero variance),
       alternating extremes (largest variance), random rows and rows with
       one outlier.
     - R11
     - 7,100
   * - ``+test=gelu``
     - The input range in steps of 97, dense around zero and around the clip
       point, with five register sets (one clipping at 32,767, one
       saturating every output). Then a full-rate stream of four rows with
       output stalls of 10 and 40 cycles; the block must fill with exactly 12
       GELU beats, and the latency returns to 12 or less once ``out_ready``
       is high again.
     - S4
     - 2,000
   * - ``+test=mixed``
     - 25 rows that alternate softmax, layer norm and GELU in an uneven
       order, including softmax then layer norm back to back and GELU rows
       right behind buffered rows.
     - R1, R14, R15
     - 1,900
   * - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
     - 48 short rows of all three functions with random input gaps (up to
       70%) and random ``out_ready`` (low up to 90% of cycles), and with
       ``in_mode`` changing on later beats, which must be ignored.
     - R6
     - 2,300
   * - ``+test=framing``
     - Rows closed by the programmed length without ``in_last``, rows closed
       early by ``in_last``, both in one segment, reserved rows closed by
       ``in_last`` and at 1,024 elements, then a read of ``ERROR`` after
       each case and its clearing by writes of 1 (a write of 0 and a partial
       write are checked too).
     - R13
     - 2,000
   * - ``+test=ahb``
     - Reset values, field widths and read-back of every register; every
       ERROR case of the AHB-Lite slave section except reset; IDLE and BUSY;
       back-to-back transfers with errors and another slave's wait states
       between. A second commit while one is pending. Then layer-norm
       traffic: a gamma write outside the window; ``LOAD`` set while four
       rows wait in the buffers (they must use the old gamma); writes while
       the window is pending; new gamma, beta and a commit inside the
       window; gamma writes right behind ``CTRL`` writes; ``LOAD`` cleared
       and set again at once, with gamma writes refused until the window has
       reopened.
     - R3, S1, S2
     - 3,500
   * - ``+test=commit``
     - For softmax, layer norm and GELU in turn, a row is held at each of its
       eight beat positions while a commit is written, then goes on; each
       commit swaps between two register sets that change every function.
       Then commits at random times with random gaps and stalls. Every row
       must match one set entirely, and never the old one after the new.
     - R5
     - 6,500
   * - ``+test=resets``
     - Under mixed traffic: four core resets at different ``hclk`` phases,
       one with a shadow set that differs from the held set; a core reset in
       each of the twelve cycles after a commit (the core must then use the
       new, held set); a fabric reset in each of the eight ``hclk`` cycles
       after a commit (old or new set, then the stream runs on, and the
       shadow set, ``CTRL``, ``ERROR`` and ``CONFIG_VALID`` read cleared); a
       transfer taken on the bus in the middle of a fabric reset; a fabric
       reset cutting four gamma and beta writes; both resets together, with
       the core released first and last; a fabric reset followed by a core
       reset (no set held, so the core waits for a commit); a core reset with
       the window open; sticky flags across each reset. Every reset is at its
       minimum of 8 cycles, and each is followed by a stream beat or an AHB
       transfer in its first cycle.
     - R2, R4, S3, S5, S6
     - 6,300

The runs together take under two seconds on the RTL.

Figures
-------

The workload run prints these lines, which the locked goals read. A row
figure is the time between the last output beats of the second and the
twelfth row of a function, divided by ten and rounded up, so it covers ten
rows after the first two. The latency is the largest over every GELU beat of
the run, counted from the edge that takes it at the input to the edge that
takes its result at the output.

.. list-table::
   :header-rows: 1

   * - Line
     - Goal
     - RTL at 8 lanes
     - RTL at 4 lanes
   * - ``FIGURE softmax_row_cycles``
     - 300
     - 281
     - 537
   * - ``FIGURE layernorm_row_cycles``
     - 160
     - 145
     - 273
   * - ``FIGURE gelu_row_cycles``
     - 128
     - 128
     - 256
   * - ``FIGURE gelu_latency_cycles``
     - 12
     - 11
     - 12

It also prints ``traffic_start_ns`` and ``traffic_end_ns``, the window of
stream traffic after the gamma load, which can bound the power window.

Readings of the interface document
----------------------------------

Where the interface document leaves room, the bench takes the reading below.

* A write to a length register or to ``CTRL`` may take one wait state
  before its response, because whether it is refused depends on its write
  data, which arrives in the data phase, while the response comes from a
  flop. Every other transfer must complete with no wait state.
* The bench writes length values only with bits 31:11 zero, so it does not
  matter whether the range check looks at the whole word or at bits 10:0.
* The transfer checked after a fabric reset has its address phase on the
  first rising ``hclk`` edge after ``hrst_n`` rises, and must end with
  ERROR. The second edge, on which the slave leaves reset, is not tested.
* ``COMMIT_PENDING`` is not checked while the core fetches the held set
  after a core reset. The RTL shows it set then.
* The exact latency of 11 cycles is checked at 8 lanes only. At 4 lanes the
  bench holds every GELU beat to 12.
* A row whose first beat is taken before a commit write completes uses the
  old set, and one taken after ``COMMIT_PENDING`` reads 0 uses the new set.
  A row in between may use either, in order.
* ``WINDOW_OPEN`` must read 0 right after the write that clears ``LOAD``.

Not checked
-----------

* A clear of an ``ERROR`` flag in the same cycle as a new event, which the
  ports cannot place in one cycle.
* ``ahb_hrdata`` on writes and on ERROR responses, and the scan ports, which
  the scan shift simulation covers.
* ``LN_RECIP`` values that differ from round(2^24 / n).
* That the load window closes during a core reset. The bench sees only that
  it reopens afterwards, while ``LOAD`` is still set.
* A core reset while a load request is pending and the window not yet open.

Results
-------

With ``LANES`` at 8 all eleven runs pass, in Verilator and in the team's
four-state simulator (see ``tools/``), with the figures above. With
``LANES`` at 4 every run passes except the workload, which misses the locked
8-lane goals, as the design review expects (R12). The eleven runs take
about 1.6 seconds together in Verilator. With one bit of one expected beat
flipped in a copy of ``tests/cases``, the softmax, layer-norm, GELU,
workload and commit runs each fail at that beat. With the old-gamma
expectations of the rows that wait at ``LOAD`` replaced by the new ones, the
ahb run fails at the first of those rows, and with the two register sets of
the commit run swapped, that run fails at its first row.

Gate-level runs, coverage and mutants are run by sign-off and are not
recorded here.
