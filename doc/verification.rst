Merlin-NLU verification
=======================

The top-level testbench (``tb/merlin_nlu_tb.sv``) drives Merlin-NLU only at
its ports and checks it against the interface document (Merlin-NLU
interface) and the reference model. The model is never run by the bench.
Instead ``tests/gen_cases.py`` runs it ahead of time and writes every input
beat, every expected output beat and every register set into
``tests/cases/``, which the bench reads with ``$readmemh``. The format is
described in the README of that folder (Testbench cases). The bench was
written from the documents, without reading the RTL beyond the top's port
list. Later, the survivors of the sign-off mutant check were read at the
lines that the check names, only to see what each one changes. The tests
added for them check behaviour that the interface document or the
specification gives.

Some survivors change only what the ports cannot show under a legal reset,
so a second file, ``tb/merlin_nlu_assertions.sv``, binds assertions into the
design. It names the kit's clock-gate cell and the lane and tree modules,
and reads their ports and valid bits. Sign-off does not let the bench itself
reach inside the design, so this file is not part of the bench that
``design.json`` names. It builds with the bench as a second bench of the
same top (see Mutants).

Sign-off builds the bench with Verilator and runs it once for each run in
the table below, with ``+period_ns=1.0`` added. Every run ends with
``BENCH PASS`` or ``BENCH FAIL`` and a count of its checks.

How the bench works
-------------------

``clk`` takes its period from ``+period_ns``, and ``hclk`` runs at 2.5 ns,
started 0.37 ns later so that the two never share an edge. Every input
changes on a falling edge, and every output is judged at the falling edge,
half a cycle before the rising edge that takes it. This keeps the bench
valid on netlists. Both resets are low from time zero, together for more than
the 20 ns that the interface asks for at power-up. The core is
released after 24 cycles and the fabric side after 18 ``hclk`` cycles, so the
slave spends its last cycles of reset in a fabric reset alone. No output is
judged before its reset has been low for four cycles.

The bench keeps its own copy of each domain's reset state, as the interface
document gives it: the pin through a two-flop synchronizer on the domain's
clock, or the pin itself while ``test_mode`` is high. From it the bench knows
on which edges the slave is in reset, and it samples the core's state on
each ``hclk`` edge to know when the slave sees the core reset. In scan test
``test_mode`` and the reset pins change a tenth of a period after a falling
edge, so they are still around every rising edge, as on a tester.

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
presented while another slave stalls the bus. For part of the resets run the
interconnect ties ``ahb_hready`` to ``ahb_hreadyout``, as for a slave alone on
its bus. The four-state run below covers that bus from power-up.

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
       reset, and from the first edge of a scan-test reset, ``in_ready``
       stays low for three cycles after it, and stays low while the core
       holds no configuration
     - Resets, When in_ready is high
   * - ``in_ready`` and ``out_valid`` are never unknown after reset
     - Resets
   * - when no transfer addressed to the slave owns the data phase,
       ``ahb_hresp`` is low, and ``ahb_hreadyout`` is high unless another
       slave owns it, in reset and out of it
     - AHB-Lite slave, Resets
   * - while the slave is in reset and does not see the core reset,
       ``ahb_hreadyout`` is low in a transfer addressed to it, except in the
       second cycle of an ERROR that was under way, and no ERROR starts
     - Resets
   * - while the slave is in reset and sees the core reset, ``ahb_hresp`` is
       high in a transfer addressed to it
     - Resets
   * - a cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high is followed
       by one with both high
     - AHB-Lite slave
   * - a GELU beat that follows a GELU beat is taken as soon as it is
       offered, once 8/LANES cycles have passed since that beat (not in the
       ahb, commit and resets runs)
     - When in_ready is high
   * - every AHB response has the expected kind and shape: OKAY with no wait
       state, ERROR as one cycle with ``ahb_hreadyout`` low and
       ``ahb_hresp`` high followed by one with both high. A transfer that
       meets a fabric reset may have any number of wait states, but an IDLE
       or BUSY transfer never has one.
     - AHB-Lite slave
   * - no beat is taken while the load window is open
     - Gamma and beta

Runs
----

Cycle counts are at 4 lanes, the RTL's setting. Review cases are named as in the Merlin-NLU
design review, R1 to R18 from its plan review and S1 to S9 for the cases of
its second review.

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
     - 14,500
   * - ``+test=softmax``
     - Rows of 8, 64, 200, 512 and 1,024 elements at scales 0, 23, 92, 1,477
       and 65,535, with equal rows at 0, -32,768 and 32,767, rows holding
       both extremes, rows with one dominant element (which saturate at
       255), random and narrow rows.
     -
     - 8,900
   * - ``+test=layernorm``
     - Gamma and beta loaded through the load window, two sets. Rows of 8,
       64, 200, 1,000 and 1,024 elements with ``LN_SHIFT`` 0, 4, 8, 12 and
       15: equal rows at both extremes, at 0 and at -1,234 (zero variance),
       alternating extremes (largest variance), random rows and rows with
       one outlier.
     - R11
     - 10,300
   * - ``+test=gelu``
     - The input range in steps of 97, dense around zero and around the clip
       point, with five register sets (one clipping at 32,767, one
       saturating every output). Then a full-rate stream of four rows with
       output stalls of 10 and 40 cycles; the block must fill with exactly 12
       GELU beats, and the latency returns to 12 or less once ``out_ready``
       is high again. Last, 24 rows of 64 elements with random input gaps
       (half the cycles), so that many GELU rows meet while ``in_valid`` is
       low.
     - S4
     - 4,100
   * - ``+test=mixed``
     - 25 rows that alternate softmax, layer norm and GELU in an uneven
       order, including softmax then layer norm back to back and GELU rows
       right behind buffered rows.
     - R1, R14, R15
     - 3,100
   * - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
     - 48 short rows of all three functions with random input gaps (up to
       70%) and random ``out_ready`` (low up to 90% of cycles), and with
       ``in_mode`` changing on later beats, which must be ignored.
     - R6
     - 2,900
   * - ``+test=framing``
     - Rows closed by the programmed length without ``in_last``, rows closed
       early by ``in_last``, both in one segment, reserved rows closed by
       ``in_last`` and at 1,024 elements, then a read of ``ERROR`` after
       each case and its clearing by writes of 1 (a write of 0 and a partial
       write are checked too). Then sixteen trials in which ``ERROR`` is
       read in every ``hclk`` cycle, cleared by a write of 1 and read again,
       while a one-beat GELU row closed early by ``in_last`` sets
       ``LENGTH``. Each trial starts at the same phase of ``clk`` against
       ``hclk`` and puts the clear one cycle later than the trial before, so
       one trial lands the event in the clearing cycle, which must leave
       ``LENGTH`` set.
     - R13
     - 4,200
   * - ``+test=ahb``
     - Reset values, field widths and read-back of every register; every
       ERROR case of the AHB-Lite slave section except reset; IDLE and BUSY;
       back-to-back transfers with errors and another slave's wait states
       between. Writes of length registers and ``CTRL`` (the writes with a
       wait state), each with the next transfer waiting in its address
       phase: a read of the same register, a refused length, a gamma write,
       another slave's transfer and an IDLE transfer. A second commit while
       one is pending. Then layer-norm
       traffic: a gamma write outside the window; ``LOAD`` set while four
       rows wait in the buffers (they must use the old gamma); writes while
       the window is pending; new gamma, beta and a commit inside the
       window; gamma writes right behind ``CTRL`` writes; ``LOAD`` cleared
       and set again at once, with gamma writes refused until the window has
       reopened.
     - R3, S1, S2
     - 3,900
   * - ``+test=commit``
     - For softmax, layer norm and GELU in turn, a row is held at each of its
       eight beat positions while a commit is written, then goes on; each
       commit swaps between two register sets that change every function.
       Then commits at random times with random gaps and stalls. Every row
       must match one set entirely, and never the old one after the new.
     - R5
     - 8,800
   * - ``+test=resets``
     - Under mixed traffic: four core resets at different ``hclk`` phases,
       one with a shadow set that differs from the held set; a core reset in
       each of the twelve cycles after a commit (the core must then use the
       new, held set); a fabric reset in each of the eight ``hclk`` cycles
       after a commit (old or new set, then the stream runs on, and the
       shadow set, ``CTRL``, ``ERROR`` and ``CONFIG_VALID`` read cleared),
       each followed by a transfer on the first edge after ``hrst_n`` rises,
       which the reset holds and ends with ERROR after the release.

       A fabric reset alone holds only the transfers addressed to the
       slave, which five groups of cases check. First, transfers taken in
       the middle of a fabric reset: another slave's transfer, which ends
       during the reset, then a write of ``SM_SCALE`` or a ``COMMIT``, which
       waits for the release and changes nothing. Second, IDLE and BUSY
       transfers and another slave's transfer in a fabric reset, each with
       a zero-wait OKAY during the reset, then a write, which is held, and
       an IDLE and a BUSY transfer behind it, which get a zero-wait OKAY
       after the release. Third, with ``ahb_hready`` tied to
       ``ahb_hreadyout``, three fabric resets in which the slave holds
       nothing and so stays ready. A ``COMMIT``, a write behind two IDLE
       transfers and a read behind a BUSY transfer are each taken in reset,
       held and ended with ERROR after the release, and the ``COMMIT`` does
       not land. Fourth, six fabric resets of 12 cycles around the edge at
       which the slave enters reset (the entry edge). A ``CTRL`` write with
       ``COMMIT`` and ``LOAD`` and a length write taken on that edge have
       their wait state cut, end with ERROR after the release and change
       nothing, and the core keeps its set. The write behind each is served
       after the release and lands. An ``ID`` read, a register write and a
       length write whose data phase ends on the entry edge complete with
       OKAY, and the write behind each is taken on the entry edge, gets its
       usual zero-wait OKAY during the reset and is cleared by it. The read
       after that is held. A length write taken one edge before the entry
       edge gets its usual OKAY after one wait state, one edge after the
       entry edge, and the write behind it is held. Fifth, a fabric reset
       that the slave enters one edge before, on, one and two edges after
       the edge that takes a read of an empty address. The read taken in
       reset waits for the release. An ERROR under way completes once, and
       the write behind it is held, also with an IDLE transfer between,
       which gets a zero-wait OKAY. A write taken on the entry edge gets its
       usual OKAY.

       Then ``rst_n`` falls while the fabric reset holds a write. Once the
       slave sees the core reset, the write ends with ERROR during the reset,
       and a read, a ``COMMIT`` and a gamma write get ERROR, an IDLE
       transfer an OKAY with no wait state and another slave's transfer its
       own answer, all during both resets. The core reset then ends first,
       and a length write taken in the fabric reset waits for the release.
       After it the core waits for a commit.

       Further: a fabric reset cutting four gamma and beta writes;
       transfers on the second and third ``hclk`` edge after ``hrst_n``
       rises; both resets together, with the core released first and last;
       a fabric reset followed by a core reset (no set held, so the core
       waits for a commit); the reload after a core reset, during which
       ``COMMIT_PENDING`` reads 1 and a ``COMMIT`` gets ERROR, with a shadow
       set that must never reach the core; a core reset of 40 cycles with
       the window open, during which ``WINDOW_OPEN`` must read 0 and a
       gamma write gets ERROR; a core reset while a load request waits
       behind rows held at the output (the window must open afterwards with
       no row inside); a core reset during a softmax row's output pass,
       after one to four of its beats, with no later beat of that row
       allowed out; sticky flags across each reset.

       In scan test (``test_mode`` high, ``scan_en`` low), ``rst_n`` is low
       for exactly two rising ``clk`` edges, four times during a softmax
       row's output pass while the probability lanes stream, after one to
       four of its beats, and four times in mixed traffic with output
       stalls. ``in_ready`` and ``out_valid`` must be low from the first of
       those edges, the rows inside are dropped, and the rows after are
       checked. ``hrst_n`` is low for exactly two rising ``hclk`` edges
       twice, once taking a length write in reset and once cutting its wait
       state. The write ends with ERROR on the third edge after ``hrst_n``
       rises, and the fabric side reads cleared. Each time ``test_mode``
       falls, both resets are then low together for 9 ``hclk`` cycles, as
       the interface asks at the end of scan test, and the rows after the
       next commit are checked.

       Every other reset is at its minimum of 8 cycles, and each is
       followed by a stream beat or an AHB transfer in its first cycle.
     - R2, R4, S3, S5, S6, S7, S8, S9
     - 11,400

The runs together take about one second on the RTL.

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
* The range check of a length write looks at the whole 32-bit value, as
  the interface says; the bench writes length values only with bits 31:11
  zero, so it does not tell the two readings apart.
* The slave is in reset from the second rising ``hclk`` edge after
  ``hrst_n`` falls to the second after it rises. Transfers whose address
  phase is on the first or the second edge after the rise must end with
  ERROR, and one on the third edge must be served with no wait state. In
  scan test the slave is in reset on exactly the edges at which ``hrst_n``
  is low.
* A held transfer ends with ERROR "on the first edges after the slave
  leaves reset". We read this as the first cycle of the ERROR on the third
  ``hclk`` edge after ``hrst_n`` rises and the second on the fourth, so the
  transfer ends on the fifth edge, or on the third in scan test. The bench
  holds every held transfer to that edge exactly.
* Every transfer taken up to and including the entry edge gets its usual
  response. We read "usual" as the response and the wait states that the
  transfer would get out of reset, even where its data phase ends after the
  entry edge. So a transfer with no wait state taken on the entry edge ends
  with OKAY on the next edge, and a length write taken one edge before ends
  with OKAY one edge after the entry edge. The first transfer taken after
  the entry edge is held. A register that such a write sets reads its reset
  value after the reset.
* The interface gives IDLE, BUSY and any other data phase a zero-wait OKAY
  and leaves a transfer to another slave to that slave. We read this as
  ``ahb_hreadyout`` high and ``ahb_hresp`` low whenever no transfer
  addressed to the slave owns the data phase, in reset and out of it. In
  another slave's data phase only ``ahb_hresp`` is judged.
* An ERROR is under way once its first cycle has been shown, so a reset
  that the slave enters on the edge that takes an erroneous transfer, or
  on the next, lets the ERROR complete. The transfer behind it is then
  taken in reset and held. A second ERROR for the same transfer would show
  in the data phase after it, where the rule above allows none.
* The slave sees the core reset two or three ``hclk`` cycles after the core
  enters or leaves reset. The bench samples the core's reset state on every
  ``hclk`` edge and takes the slave's outputs after an edge to follow the
  sample of two edges before. It judges the default slave and the held bus
  only while the samples of one, two and three edges before agree, so the
  slave may follow a change one edge earlier or later than that.
* The reload after a core reset is taken to be in flight from the moment
  the core leaves reset. A ``STATUS`` read whose address phase comes within
  two ``hclk`` cycles of that moment must show ``COMMIT_PENDING``, and a
  ``COMMIT`` written right behind it must get ERROR. ``COMMIT_PENDING`` must
  then fall within 16 ``hclk`` cycles and stay low.
* A register read returns the value after the edge that ends its address
  phase. So it includes a write whose data phase ends on that edge, as the
  interface document says, and also an error event that lands on that edge.
  The clearing trials of the framing run rest on this reading.
* GELU rows back to back need no pause. With the 12-beat limit we read this
  as follows. A GELU beat that follows a GELU beat, in the same row or in
  the next one, is taken on the first edge at which it is offered once
  8/LANES cycles have passed since the earlier beat was taken, however long
  ``in_valid`` was low in between. The check rests while 12 GELU beats are
  inside, counted before the output beat of the same edge, and after a
  reset, a commit or a load request until the next GELU beat is taken.
* The exact latency of 11 cycles is checked at 8 lanes only. At 4 lanes the
  bench holds every GELU beat to 12.
* A row whose first beat is taken before a commit write completes uses the
  old set, and one taken after ``COMMIT_PENDING`` reads 0 uses the new set.
  A row in between may use either, in order.
* ``WINDOW_OPEN`` must read 0 right after the write that clears ``LOAD``.

Not checked
-----------

* ``ahb_hrdata`` on writes and on ERROR responses, and the scan ports, which
  the scan shift simulation covers.
* ``ahb_hreadyout`` during another slave's data phase, which the interface
  leaves to that slave.
* ``LN_RECIP`` values that differ from round(2^24 / n).
* An address phase offered with ``ahb_hready`` high while the slave holds
  ``ahb_hreadyout`` low, which AHB-Lite does not allow (see Mutants below).
* A fabric reset in scan test while the core is in reset as well.
* A reset of the bus master itself. The bench's master keeps running through
  every fabric reset, as the interface assumes, and the resets that the
  interface asks for at power-up and at the end of scan test are applied.

Mutants
-------

Sign-off's mutant check (numbers as in its list) left five survivors on the
bench before the tests above were added. One of them, 102, keeps
``in_ready`` low after a GELU row until the next beat is offered, so a GELU
row that starts after an input gap waits one cycle more. The GELU pace check
now fails it in the gelu, framing and both stalls runs. The other four
change nothing that the ports can show under the interface document. The
draws on the RTL with the held fabric reset, before and after the revision
that holds only transfers addressed to the slave, give the same four,
renumbered to 13, 96, 97 and 108.

Three of them leave a clock gate or the valid bits of a pipeline wrong only
around a reset of the core. The specification (section Resets) and the
interface document (section Resets) state the rules, and the assertions of
``tb/merlin_nlu_assertions.sv`` hold them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Assertion
     - Rule
     - Bound to
   * - gate open in reset
     - on every edge at which the domain's flops take the reset, a pipeline
       clock gate's enable is high. In functional mode these are the edges
       at which the reset pin was low two edges before (the two-flop
       synchronizer), and in scan test the edges at which it is low.
     - every ``ICGx1_ASAP7_75t_R`` cell, except the five gates of each
       memory wrapper, which follow the wrapper's requests
   * - gate closed after reset
     - on the first edge at which the domain's flops are out of reset, a
       pipeline clock gate's enable is low, because no beat can enter a
       stage on that edge
     - the same cells
   * - valid bits clear in reset
     - after every edge at which the lane's or the tree's reset input is
       low, its valid bits are clear
     - every ``nlu_exp_lane``, ``nlu_prob_lane``, ``nlu_norm_lane``,
       ``nlu_gelu_lane``, ``nlu_add_tree`` and ``nlu_max_tree``
   * - memory clocks
     - a memory macro sees a rising ``rclk`` only with ``ren_in`` high and a
       rising ``wclk`` only with ``wen_in`` high, unless ``scan_en`` is high.
       The request is read as it stood 1 ps before the edge, because it
       changes on the same edge of the ungated clock.
     - every ``fakeregfile_128x64``, from ``tb/merlin_nlu_memory_clocks.sv``

The bench file itself may not reach inside the design under sign-off's
rules, so the assertions build with the bench as a second bench of the same
top. The sign-off configuration lists it with this entry, which runs the
resets run only:

::

    [[extra_bench]]
    top = "merlin_nlu_tb"
    files = ["tb/merlin_nlu_tb.sv", "tb/merlin_nlu_assertions.sv"]
    plusargs = ["+test=resets"]

The memory wrappers gate each macro's clocks with its registered requests
(specification, section Units), which the ports cannot show either, so the
memory-clock assertion builds with the bench as a third bench of the top. It
takes the workload, softmax, layer-norm, mixed, ahb and resets runs, which
give the eight macros about 80,000 clock edges. Note that sign-off runs an
extra bench only in its coverage and mutant checks. The wrapper's unit bench
(``unit-fabric-sram``) counts the macro's edges under random traffic on both
ports: one in the cycle after each request, none in any other, and one in
every cycle with ``scan_en`` high. With the read gate's enable tied to 1 in a
copy of ``rtl/``, every run of the third bench fails from the first ``clk``
edge (``macro rclk edge with ren_in 0``) while the bench alone passes. The
unit bench fails with either gate's enable tied to 1 or to 0. On the gated
RTL the mutant check with all three benches catches 30 of 30 mutants and 19
of 20 in control logic, with 96 below as the survivor. Mutant 26, ``scan_en``
stuck at 0 on a new write gate, is set aside as a change in scan mode.

The mutant check simulates the design flattened, with its nets renamed and
only the kit cells and the memory macros left as instances. There the
assertions on the clock-gate cell still bind, and the valid-bit assertion
finds no lane.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - What shows it
   * - 13
     - the clock gate of the first stage of the sum-of-squares tree is open
       whenever the core is out of reset, and follows the stage's input
       valid during reset
     - Gate open in reset, from the first reset of the resets run (``clock
       gate enable 0 in reset`` at the third ``clk`` edge). At the ports
       nothing changes, because the registers behind that gate are read
       only when the stage's valid bit, which has a reset, is set.
   * - 108 (107 before)
     - the sequencer's clock gate for a buffer's mean and inverse root is
       not forced open during reset
     - Gate open in reset, in the same way. The registers behind the gate
       are loaded before every output pass that reads them, so the ports
       do not show it.
   * - 97 (96 before)
     - one probability lane's valid bits miss the core reset
     - Gate closed after reset, at the first scan-test reset during a
       softmax output pass (``g_lane[2].u_prob_lane.g_gate[2]``: ``clock
       gate enable 1 on the first edge after reset``). A reset of two edges
       shifts only two of the lane's three valid bits, so the last stage's
       gate opens on the first edge after the reset with no beat in it. At
       the ports nothing changes, because the output port takes a result
       only when lane 0's valid bit is set. The valid-bit assertion shows it
       on the RTL, but not in the mutant check. A functional reset of 8
       cycles shifts zeros through all three stages, so the lane leaves
       reset empty either way.
   * - 96 (93 before)
     - the AHB slave takes a new address phase as if the data phase were
       free during the wait state of a checked write
     - Nothing. During that wait state the slave drives ``ahb_hreadyout``
       low, and in AHB-Lite ``ahb_hready`` is the ``ahb_hreadyout`` of the
       slave that owns the data phase, so no address phase can be taken
       then, also not in reset. Only a bus that raises ``ahb_hready``
       against the slave's own wait state shows the change, and AHB-Lite
       does not allow that. The ahb run covers the legal case, with the next
       transfer held in its address phase through every kind of checked
       write.

Results
-------

With ``LANES`` at 4, the RTL's setting, all eleven runs pass in Verilator
(also from three random starts and from all ones) and in the team's
four-state simulator, with the figures above, and so does the resets run
with the assertions bound in. All eleven also pass on the synthesized
netlist of this slave in the four-state simulator from all X, and so does
the resets run with the assertions. With a copy of the top set to 8 lanes
they all pass in the four-state simulator too, with the 8-lane figures
above, and so does the resets run with the assertions. The GELU pace check
holds about 1,560 beats in the gelu run at either lane count. With the
``ERROR`` clear given priority over a new event in a copy of the AHB slave,
the framing run fails because no trial keeps ``LENGTH`` set. With one bit
of one expected beat flipped in a copy of ``tests/cases``, the softmax,
layer-norm, GELU, workload and commit runs each fail at that beat. With the
old-gamma expectations of the rows that wait at ``LOAD`` replaced by the new
ones, the ahb run fails at the first of those rows, and with the two
register sets of the commit run swapped, that run fails at its first row.

The reset checks were each seen to fail on a copy of ``rtl/`` changed as
below, in Verilator. Every run fails only in the resets run unless the table
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - First failing lines
   * - the AHB slave of commit 2d6b5e8, which holds every data phase in a
       fabric reset alone
     - ``ahb_hreadyout 0 with no transfer of its own`` at 32.87 ns, in the
       fabric reset alone at power-up, in every run. In the resets run also
       ``write 014 size 2 trans 0: 13 wait states, IDLE and BUSY take
       none``, ``IDLE case: transfer 0 ends after the fabric reset`` and, on
       the lone bus, ``lone bus, trial 0: transfer not taken in the fabric
       reset``
   * - the slave enters reset one edge early (its reset through one flop
       instead of the synchronizer)
     - ``an ERROR starts in a fabric reset alone``, then every held transfer
       ``ends on hclk edge 4 after hrst_n rises, 5 expected``, ``trial 2:
       write on the entry edge without its usual response``, ``trial 5:
       transfer before the entry edge without its usual response`` and
       ``d 2: write on the entry edge without its usual response``
   * - ``ahb_hreadyout`` high throughout a fabric reset alone
     - ``ahb_hreadyout 1 ahb_hresp 0 while a fabric reset alone holds a
       transfer``, and every held transfer ``OKAY after the fabric reset,
       ERROR expected``
   * - the AHB slave of release 1.0, a default slave throughout its reset
     - ``an ERROR starts in a fabric reset alone`` and ``transfer on the
       first edge after hrst_n rises: ends on hclk edge 3 after hrst_n
       rises, 5 expected``. The other ten runs pass, because that slave also
       gives an IDLE cycle in reset a zero-wait OKAY.
   * - the slave never sees the core reset (``core_in_reset`` tied low)
     - ``ahb_hreadyout 0 ahb_hresp 0 in a transfer of its own in both
       resets``
   * - an ERROR under way at a fabric reset completes with ``ahb_hresp`` low
     - ``ahb_hreadyout 1 ahb_hresp 0 after the first cycle of an ERROR``
   * - ``test_mode`` does not bypass the reset synchronizers
     - ``in_ready 0 out_valid 1 while rst_n is low`` at the first scan-test
       reset, and ``length write in a scan-test fabric reset, case 0: OKAY
       after the fabric reset, ERROR expected``
   * - mutant 97 made by hand (lane 2 only), on the bench of commit 2d6b5e8
     - with the assertions, ``clock gate enable 1 on the first edge after
       reset`` at each of the four scan-test resets in the output pass, in
       Verilator and in the four-state simulator. The bench alone passes.
       Sign-off's mutant check catches it with the assertions on this bench
       too.

Before this, the gate-open and valid assertions were seen to fail with each
of mutants 13, 96 and 107 of the earlier draw made by hand in a copy of
``rtl/`` (13 on both add trees), in the four-state simulator.

The unit bench of the fabric side (``make unit-fabric``) holds the same
rules at the slave's own ports, with its own lone-bus, IDLE and entry-edge
cases. All 18 of its runs (six clock pairs, three seeds each) pass. At
1.0 and 2.5 ns it fails on the slave of commit 2d6b5e8 (``ahb_hreadyout 0
with no transfer of its own``, then ``IDLE behind an ERROR under way: 8 wait
cycles, expected 0``), with ``ahb_hreadyout`` high throughout a fabric reset
alone (``ahb_hreadyout 1 ahb_hresp 0 while a fabric reset alone holds a
transfer`` and ``lone bus, trial 0: COMMIT taken in reset: response OKAY,
expected ERROR``), and with a reset synchronizer of one flop (``length
write one edge before the slave enters reset: response ERROR, expected
OKAY``).

The figures below come from ``signoff run signoff/merlin_nlu.toml -j 8
--only bench,coverage,mutants``, run on the sources of commit 28bdf67
(then a working tree) with the ``[[extra_bench]]`` entry above, and from
the same command on a copy of the configuration without that entry. Run
013, the whole sign-off on commit 28bdf67, gave the same coverage and
mutant figures with the entry. The release
bars read the bench alone, since an extra bench does not count at a
release. The first column is the default-slave reset of release 1.0 (run
010, commit 03a3ba3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Bench alone
     - With the assertions
   * - lines covered
     - 99.6% (932 of 936)
     - 99.6% (953 of 957)
     - 99.6% (953 of 957)
   * - branches covered
     - 99.2% (391 of 394)
     - 99.5% (400 of 402)
     - 99.5% (400 of 402)
   * - mutants caught
     - 29 of 30
     - 29 of 30
     - 30 of 30
   * - control mutants caught
     - 17 of 20
     - 17 of 20
     - 19 of 20
   * - survivors
     - 13, 93, 96, 107
     - 13, 96, 97, 108
     - 96

The lines and branches left out are two lines of the input port and two of
the scalar unit. The scan bypass of the reset synchronizer, which release
1.0 left out, is now reached by the scan-test resets. In run 010 the
sign-off gate-level check ran the bench on the synthesized and on the
routed netlist of the default-slave reset, each from three random starts
and from all ones, and all 22 of its items passed. In run 013 it passed
the same way on the held fabric reset, and in run 017 on the gated memory
clocks.

Own checks
----------

Sign-off does not measure everything that the requirements ask for, so a
few short scripts of ours stand beside it. ``make signoff`` runs them after
the sign-off command, and CI runs the first two and the floorplan check on
the placed design. Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input that failed it
   * - scan shift (``make scan-shift``)
     - a pattern pushed through every chain of the layout netlist, with
       ``scan_en`` and ``test_mode`` high, comes back, inverted where the
       chain's flops invert
     - one scan input moved to another chain: that chain fails
   * - four-state run (``make xprop``)
     - from all X, no control output is unknown once the resets have acted,
       through a commit and a GELU row, and the AHB outputs are known from
       the sixth cycle of the fabric reset. Both resets are low together
       over 9 rising ``hclk`` edges, just over the power-up minimum, and
       the core is released 5 ``hclk`` cycles before the fabric side. It
       runs twice, with ``ahb_hready`` from an interconnect and with it tied
       to ``ahb_hreadyout`` as for a slave alone on its bus, on the RTL and
       on a netlist (``XPROP_NETLIST``), and fails if either run fails
     - the reset of ``out_valid`` removed (``in_ready 0, out_valid x,
       out_last x at 22.0 ns``, then the watchdog), and the AHB slave as it
       was before the default-slave reset (one flop outside the reset): the
       tied run of the layout netlist of run 007 reads ``ahb_hreadyout x,
       ahb_hresp x at 27.8 ns``, three cycles after the release, then
       ``in_ready x`` from 36 ns, and ends at the watchdog because the
       commit never completes. The interconnect run passes there, and so do
       both runs of that RTL, because a simulator's ``if`` takes the
       ``else`` arm of an unknown condition and so hides the unknown flop.
       With the held fabric reset, a power-up in which ``rst_n`` stays high
       until ``hrst_n`` has risen (the interface asks for both together):
       both runs of the synthesized netlist read ``ahb_hreadyout x,
       ahb_hresp x at 15.3 ns`` and on each falling ``hclk`` edge up to 27.8
       ns, then ``ahb_hreadyout 1, ahb_hresp x at 30.3 ns``, and end with
       ``XPROP FAIL: 7 errors``. Both runs of the RTL pass there, for the
       same reason
   * - synchronizer pairs (``make sync-pairs``)
     - on the chain description of the layout, each synchronizer's first
       stage is directly followed by its own second stage, so that its
       output drives no scan link to another flop and no scan output. The
       pairs come from the layout netlist, each second stage traced back to
       its first through the inverter and buffers on its ``D`` pin
     - the layouts of releases 1.4, 2.0 and 2.1, as make rebuilt them at
       commit 580e15d: 10, 10 and 7 of their 10 pairs split (run 045)
   * - clock report (``make clock-report``)
     - insertion at most 350 ps and skew at most 80 ps on ``clk`` at SS over
       every flop and memory clock pin, at each corner and mode, and the
       slew of every tree pin against any clock slew limit of the SDC
     - a database without a tree, and a 40 ps clock slew limit
   * - SLVT share (``make vt-share``)
     - at most 35% of cells
     - every RVT cell renamed SLVT
   * - floorplan check (``make check-floorplan``)
     - utilization, outline, memory count, places, orientations and
       channels, pin sides, layers and lane bands, no M7 in the middle third,
       routing and supply layers, scan chains and the ``scan_en`` tree
     - a rotated memory, a pin out of its band, an M7 stripe in the middle
       third, M8 as top routing layer, a chain over its limit
   * - Liberty models (``make check-liberty``)
     - every port arc of the SS, TT and FF models within 10 ps of the routed
       block's own timing
     - one arc edited by 20 ps, a port removed, a cut file
   * - pin bands of the views (``make check-pins``)
     - the hand-off LEF and pin placement file name the same pins at the
       same layer and centre, each lane's data pins in its band, bit j of
       ``out_data`` on the track of bit j of ``in_data``, controls, AHB,
       clocks and scan on their edges and layers, supply pins on M8 and M9,
       nothing on M7 over the middle third
     - an ``out_data`` bit off its track in the pin file only, an
       ``in_data`` bit in the wrong band, ``ahb_hsel`` on the west edge on
       M4, M7 blocked over the middle third, a pin missing from the
       abstract, a hole in the M8 obstruction, the abstract of run 007
   * - fresh read of the views (``make read-views``)
     - a new session reads the kit, the memory, the abstract, the three
       models and the netlist and links them with no error or cell without
       a model, and a top that holds the block from its views alone times
       through it at each corner
     - an unknown cell in the netlist, a tap cell added, arcs and the
       ``clk`` capacitance removed from the SS model, a pin missing from the
       LEF, the SS model relabelled as FF
   * - spare cell report (``make spare-report``)
     - spare cells are found, counted by master and region, and none has
       an open input
     - the database of run 007, which has no spare cells, and one spare
       input disconnected

Reset entry at the stream ports
-------------------------------

The interface has ``in_ready`` and ``out_valid`` low while the core is in
reset, and the core enters reset on the second rising ``clk`` edge after
``rst_n`` falls. An extra bench of every level (``tests/reset_entry_tb.sv``,
top ``nlu_reset_entry_tb``, with the top and the scan width set by
defines) commits a configuration and streams 16-beat GELU rows with
``in_valid`` and ``out_ready`` held high. It then resets the core alone ten
times, with the pin falling at 0.04, 0.14 and so on to 0.94 of a ``clk``
period after an edge, each time while both ports are high, for 8 cycles.
From the edge after the entry edge through the second edge after the
release, ``in_ready`` or ``out_valid`` high fails the run, and it names the
phase, the edge and whether a beat was taken or left. It also fails if a
phase never finds both ports high, if fewer than ten resets run, or if the
stream does not come back at its full rate within 2,000 cycles.

On the RTL before the port mend (commit 580e15d) it fails with 20 errors at
each level, one ``in_ready`` and one ``out_valid`` line a phase, all on the
edge after the entry edge, and ten beats more go in and out than with the
mend. With the mend it passes at 4 lanes, at 8 lanes and in the grade at
0.909 ns (run 045). It runs GELU traffic only, with ``out_ready`` high, in
functional mode, and checks no data, which the main bench's ``resets`` run
does.

Sign-off runs the extra benches on the RTL only, so
``make netlist-benches`` runs every run of both entries on the synthesized
and on the layout netlist, in the four-state simulator from all X, and
``make signoff`` runs it with the checks above. There the reset assertions
bind to all 185 ``ICGx1_ASAP7_75t_R`` cells and the memory-clock assertion
to all eight macros. The valid-bit assertion cannot apply, because
synthesis flattens the lane and tree modules. The simulator drops a bind to
a missing module with only a warning, so the target lists every bind target
with its instance count, and fails when one that is not an RTL module has
none or when a run drops a different number of binds. On the current routed
layout all 14 runs pass in about 25 seconds. With the read gate of one
exponential-buffer macro (``u_exp_buffer.u_sram_hi.u_address_gate_macro``)
tied open in a copy of the layout netlist, the six memory-clock runs fail on
every ``clk`` edge (``macro rclk edge with ren_in 0`` once the reset has
acted), and with every clock gate renamed to ``ICGx2_ASAP7_75t_R`` the
target fails before any run.

ECO 1
-----

Release 1.3 adds ``TABLE``, bit 2 of ``ERROR`` (interface document, sections
Registers, Errors and Resets). It is set by every gamma or beta write that
the slave refuses with ERROR and is cleared by a write of 1 to bit 2 or by
``hrst_n``. The RTL and the bench of release 1.2 stay as they are. Both
changes are patches in ``eco/`` (``eco1_rtl.patch`` and ``eco1_tb.patch``),
which ``make eco1-sources`` applies to a copy in ``build/eco1/src``, and the
sign-off configuration of the ECO runs the bench from there.

No run was added. The new cases sit in the ahb, framing and resets runs,
and each of them reads ``ERROR`` over the bus and compares all three bits.
In release 1.2's bench no read of ``ERROR`` followed a refused gamma or beta
write before a fabric reset cleared the flag again, so no existing value had
to change. The ahb run now reads ``ERROR`` after each of its earlier refused
gamma and beta writes as well, where it expects 0x4, and clears ``TABLE``
before it goes on. The power-up read of ``ERROR`` in that run was already
exact, so it also holds ``TABLE`` at 0 and known after the power-up reset.

Most cases put the transfer between two reads of ``ERROR``. The first read
is directly ahead of it and must return ``TABLE`` as it was, the second is
taken on the edge that ends the ERROR response and must return it set. A
refused write carries the inverse of the word that the layer-norm rows
expect, so a refused write that reached the memory would show in those
rows.

.. list-table::
   :header-rows: 1
   :widths: 62 12 26

   * - Case
     - Run
     - ``ERROR`` after
   * - a gamma and a beta write outside the window; inside an open window a
       write of each size other than a word (the tables in turn), a write
       at each misalignment on both tables, and a gamma and a beta write in
       the data phase of a ``CTRL`` write that keeps ``LOAD``
     - ahb
     - 0x4, then 0 after a write of 0x4
   * - eight accepted gamma and beta writes inside the window, and the
       word refused behind ``CTRL`` written again, three transfers later
     - ahb
     - 0
   * - outside the window: gamma and beta reads, writes at 0xC00, 0xFFC
       and (halfword) 0xC02, a write of ``ID``, a refused length write,
       IDLE and BUSY transfers at table addresses and another slave's write
       at a gamma address. Inside it: gamma and beta reads, a write at
       0xC00, a write of ``STATUS`` and a refused length write.
     - ahb
     - 0
   * - two refused writes back to back, then one write of 0x4
     - ahb
     - 0x4, then 0
   * - a refused write whose address phase is the data phase of the
       ``ERROR`` write that clears ``TABLE``, with the flag set before and
       with it clear before
     - ahb
     - 0x4
   * - writes of 0, 0x3 and 0xFFFF_FFFB with ``TABLE`` set, and a write of
       0x4 with no refused write behind it
     - ahb
     - 0x4, and 0 after the last
   * - ``TABLE`` with ``LENGTH``, ``MODE`` or both set: bit 2 cleared alone,
       then bits 0 and 1 cleared alone
     - framing
     - the core's flags, then 0x4
   * - the ``CTRL`` write that clears ``LOAD``, with a beta write in its
       data phase and a gamma write behind that
     - ahb
     - 0x4
   * - a commit of the same set held pending behind rows at the output
       (``out_ready`` low), with a refused gamma write and a refused beta
       write of size 3 while ``STATUS`` reads ``COMMIT_PENDING``
     - ahb
     - 0x4 after each
   * - a gamma or beta write taken on the first edge after ``hrst_n`` rises
       and on the edge at which the slave leaves reset (held, ends on the
       fifth edge), each with a refused write behind it
     - resets
     - 0 after the held write, 0x4 after the next
   * - a gamma write taken on the third edge after ``hrst_n`` rises
     - resets
     - 0x4
   * - a refused gamma write taken on the entry edge, and a refused beta
       write taken on the edge before it, in mid-traffic. The ERROR
       completes in the reset and the read behind it is held.
     - resets
     - 0 after the reset
   * - ``TABLE`` set before each of the eight fabric resets alone in
       mid-traffic (one in each cycle of a commit), and before each of the
       two resets of both domains together
     - resets
     - 0x4 before, 0 after

With the patched RTL and the patched bench, all eleven runs pass in the bench
check of ``signoff run signoff/merlin_nlu_eco1.toml -j 4 --only
lock,design,bench`` (Verilator), and in the four-state simulator. In that
bench run the ahb run takes 4,880 ``clk`` cycles, the framing run 4,628 and
the resets run 11,966. The figures below come from ``signoff run
signoff/merlin_nlu_eco1.toml -j 4 --only coverage,mutants``, on the same
sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench alone
     - With the assertions
   * - lines covered
     - 99.6% (953 of 957)
     - 99.6% (953 of 957)
   * - branches covered
     - 99.5% (400 of 402)
     - 99.5% (400 of 402)
   * - mutants caught
     - 29 of 30
     - 30 of 30
   * - control mutants caught
     - 17 of 20
     - 19 of 20
   * - survivors
     - 13, 96, 97, 108
     - 96

None of the drawn mutants changes bit 2 of the flags, and the survivors
are those of release 1.2. Survivor 96 forces ``data_phase_free`` high during the wait state
of a checked write, and ``TABLE`` reads that term too. In AHB-Lite no
address phase can be taken during that wait state, because ``ahb_hready``
is then the slave's own ``ahb_hreadyout``, so neither the response nor
``TABLE`` can show the change.

To see the new checks fail, we ran the patched bench on the RTL of release
1.2 and on copies of the patched RTL changed as below. The first three rows
come from the bench check of the sign-off command, as above, on a copy
whose ``build/eco1/src`` holds the changed RTL. The others were run in the
four-state simulator only.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - RTL
     - First failing lines
   * - release 1.2, no ``TABLE``
     - the framing, ahb and resets runs fail, at 722.87 ns in framing
       (``read 00000001, 00000005 expected``), at 1000.37 ns in ahb
       (``read 00000000, 00000004 expected``) and at 2252.57 ns in resets.
       The other eight runs pass.
   * - a clear of ``TABLE`` wins over a refused write on the same edge
     - the ahb run only, at 1575.37 ns, where the refused write in the data
       phase of the clear must leave 0x4 (``read 00000000, 00000004
       expected``)
   * - ``TABLE`` not reset by ``hrst_n``
     - the resets run only, at 2337.57 ns, after the first fabric reset of
       the commit cycles (``read 00000004, 00000000 expected``). Verilator
       starts the flop at 0 with the run's seed. In the four-state simulator
       the power-up read of the ahb run fails as well (``read 0000000X,
       00000000 expected`` at 72.87 ns), and so does the framing run.
   * - gamma and beta reads set ``TABLE``
     - ahb, at 1382.87 ns
   * - any refused write sets ``TABLE``
     - ahb, at 717.87 ns, after the refused length and read-only writes
   * - a read of ``ERROR`` returns bit 2 as it was before the edge
     - ahb, at 1555.37 ns
   * - a table write taken while the slave is in reset sets ``TABLE``
     - resets, at 6563.21 ns, only for the write taken on the edge at which
       the slave leaves reset. The write on the first edge after ``hrst_n``
       rises is cleared by the reset on the next edge.
   * - refused table writes inside the window reach the memory
     - ahb, at the first layer-norm row after the cases (``segment 0 beat
       0 of 8``)
   * - ``TABLE`` set without the ``data_phase_free`` term
     - every run passes, for the reason given for survivor 96

On the netlists, ``make eco1-checks`` runs the checks of release 1.2 on the
ECO's reference synthesis and on its routed database: the scan shift
through every chain, the four-state runs from all X, which now read
``ERROR`` after the reset and require it known and 0, and both extra
benches, with the patched bench, on the synthesized and the layout netlist.
The sign-off command runs the eleven runs of the patched bench on the
routed ECO netlist as well. The four-state read of ``ERROR`` failed on a
copy of the ECO netlist whose flag ignores the reset (``ERROR reads
0000000X after the reset``).

The equivalence tool proves the change in two steps, because its search
from the patched RTL to a netlist of release 1.2's synthesis ran out of
time (run 019): the patched RTL against its own synthesized netlist, and
that netlist against the routed ECO netlist. The second step failed on the
same faulty copy.

The spare flop is outside the scan chains, so scan test does not cover the
flag's flop or the path from its QN through ``eco1_keep_n`` and
``eco1_keep`` in release 1.3. No test pattern generator was run. ECO 2
puts the flop on a chain (see ECO 2).

ECO 2
-----

ECO 2 changes no RTL and no bench, so the sign-off configuration of ECO 2
runs ECO 1's patched bench, coverage and mutants again, and its
equivalence and RTL checks compare the ECO 2 netlist with the patched RTL.
The rest is scan, which the functional benches never reach, because they
hold ``scan_en`` low.

The full-scan check (``scripts/check_full_scan.py``) reads a layout netlist
and the chain description written from the same database. It traces every
chain again in the netlist, from its ``scan_in`` port through buffers and
inverters, and holds it to the description flop by flop, with the cell and
both inversions. It then requires every flop of the netlist on a chain,
apart from the unused spare flops (all inputs on a tie cell and the output
open) and the flops of the reset synchronizers (data from a reset port or
from such a flop), which it lists by name. It fails on any statement of the
netlist or line of the description that it can't parse. It passes on
release 1.2 (62 unused spare flops and 4 synchronizer flops) and on release
1.4 (61 and 4), and fails on release 1.3 on the ``TABLE`` flop alone, which
``make eco1-checks`` requires as the known miss. A netlist of an older
layout failed it on every chain. ``make check-views`` runs it on the
hand-off netlist and chain description as well.

The scan shift run flushes every chain with a pattern and compares the
output with the chain's stated inversion. On release 1.4 it then loads 1
and then 0 into the ``TABLE`` flop through chain 18 at its stated
polarity. Every other bit is the complement, so a wrong position shows. It
checks the flop's QN after the load and the bit at ``scan_out[18]`` after
the unload. With the flop's two inversions flipped in the description,
both loads failed at QN, while the flush alone passed, because the chain's
end-to-end inversion was unchanged.

The capture test (``tests/scan/scan_capture_tb.sv``) runs on the ECO 2
netlist. No pattern generator is on the machine, so the chain state comes
from the design. Both resets are released in functional mode, and the
load window is opened by the software sequence where a case needs it. The
clocks stop, and the two ``hclk`` chains are shifted for the longer one's
length, each fed from its own output with its stated inversion. The
313-flop chain goes through a two-bit delay so that every flop gets its
state back. Only the ``TABLE`` flop gets a chosen value. One ``hclk``
capture edge follows with ``scan_en`` low and ``test_mode`` high, and the
chain is shifted out.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Case
     - Loaded
     - Unloaded
     - Path
   * - gamma write outside the load window, refused
     - 0
     - 1
     - ``eco1_taken_n``, ``eco1_set``, ``eco1_next``
   * - gamma write inside the open window, accepted
     - 0
     - 0
     - the same gates with the address error absent
   * - idle bus
     - 1
     - 1
     - QN, ``eco1_keep_n``, ``eco1_keep``, ``eco1_next``
   * - ``ERROR`` write of bit 2 in its data phase
     - 1
     - 0
     - the write strobe and ``ahb_hwdata[2]`` through ``eco1_keep_n``

In the first two cases the loaded 0 equals the flop's value after reset,
so only the last two show that the load itself works. The test also
checks QN after the load and the slave's response after the capture edge.
It failed with the flop's polarity flipped in the description (8 faults in
4 cases), with chain 18's inversion flipped (9), and with four faulty
copies of the bench: no recirculation (15), no delay on the shorter chain
(9), the flop loaded one edge late (6) and a clear of bit 1 instead of bit 2
(3). On release 1.3's netlist it does not start, because the flop is on no
chain. The runs are zero-delay, and no fault coverage is claimed: the test
shows that scan reaches the path through the ECO gates, not how many
faults a pattern set would detect.

The equivalence tool proves ECO 2's routed netlist equal to ECO 1's with
``scan_en`` at 0 (run 022). With ``scan_en`` left free, the same job found
the difference at the ``TABLE`` flop and ``held_reg[133]``, the two flops
whose scan input changed.

Eight-lane derivative
---------------------

The derivative ``merlin_nlu_x8`` runs release 1.4's bench in the copy that
``make x8-sources`` builds under ``build/x8/src``. That copy carries ECO 1's
bench patch and one of its own, which changes only the instance's module
name and the width of the scan vectors. The bench reads 8 lanes from ``ID``
and then holds the GELU latency to exactly 11. The RTL differs from the
4-lane block only in branches that ``LANES`` at 8 selects (the
specification, section Timing at 8 lanes), so every check above applies as
it stands, and the new branches are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Branch at 8 lanes
     - Checked by
   * - GELU, norm and exponential lanes keep their own copies of the
       configuration fields (``CONFIG_COPY``)
     - the bench, the copy checker below, and the lane unit benches at that
       setting (``make unit-gelu-x8``, ``unit-exp-x8`` and ``unit-norm-x8``)
   * - the scalar unit decodes each step a cycle ahead, registers its
       operands and takes y, the mean and the response from the result
       register, with a schedule of its own (``EXTRA_STAGES``)
     - the bench, and ``make unit-scalar-x8``, bit-exact on 6,172 responses,
       with the latency held to 16 cycles for a reciprocal and 37 for a
       layer-norm root (10 and 26 at 4 lanes)
   * - each reset's scan bypass is built of kit cells (``CELL_BYPASS``)
     - the bench, whose resets run takes both resets through the bypass in
       scan test, and the four-state runs below, which use the kit's cell
       models

Configuration copies
~~~~~~~~~~~~~~~~~~~~

A commit is applied only while no beat is in flight, and the copies load
one cycle after the active set. The first beat after a commit must
therefore reach its lane later than that. We check it with
``tests/x8/config_copies.sv``, a checker bound into every GELU, norm and
exponential lane. It fails the run when a copy differs from the field of
the active set while a beat enters the lane or is inside it, and it prints
the shortest distance seen from a change of the active set to the next beat
that enters. Sign-off runs it as a third extra bench, on the commit and
resets runs.

.. list-table::
   :header-rows: 1

   * - Lane
     - Nearest beat after a change, commit run
     - Resets run
   * - GELU
     - 2 cycles
     - 2 cycles
   * - exponential
     - 18 cycles
     - 18 cycles
   * - norm
     - 57 cycles
     - 57 cycles

Two cycles is the earliest that the input port allows. It reopens one
cycle after the commit is applied and takes a waiting beat at once, and
the beat spends a cycle in the arrival register. The copies had loaded one
cycle before that beat, so they have one cycle in hand. In a copy of the
RTL with the GELU copies held back three cycles, the commit run failed with
160 errors. With two cycles it passed, as it should.

Runs and figures
~~~~~~~~~~~~~~~~

The figures come from ``signoff run signoff/merlin_nlu_x8.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/x8-mutant`` in run
032, on commit 7739b64, which adds the fourth extra bench below. All five
groups pass. The RTL is the derivative's frozen RTL of commit 5775412 with
the reset bypass of commit cdda0c4. The checkout held uncommitted changes
only in files that these checks do not read (the Makefile and layout and
view scripts). Run 030's figures, from the same groups on an export of
commit 66870e6 (``--out build/signoff/x8-function``), are the same in every
table. The earlier copy of the top at 8 lanes is the one of run 001, before
the branches above.

.. list-table::
   :header-rows: 1

   * - Line
     - Goal
     - Derivative
     - Copy of run 001
   * - ``FIGURE softmax_row_cycles``
     - 300
     - 287
     - 281
   * - ``FIGURE layernorm_row_cycles``
     - 160
     - 151
     - 145
   * - ``FIGURE gelu_row_cycles``
     - 128
     - 128
     - 128
   * - ``FIGURE gelu_latency_cycles``
     - 12, and exactly 11 in the bench
     - 11
     - 11

Both buffered rows take 6 cycles more than the copy did. A softmax row
waits for one reciprocal, which now takes 6 cycles more. A layer-norm root
takes 11 cycles more, and the two row buffers spread that over two rows.

.. list-table::
   :header-rows: 1

   * - Bench at 8 lanes
     - Runs
     - Result
   * - bench
     - all eleven
     - pass
   * - assertions (``tb/merlin_nlu_assertions.sv``)
     - resets
     - pass
   * - memory clocks (``tb/merlin_nlu_memory_clocks.sv``)
     - workload, softmax, layernorm, mixed, ahb, resets
     - pass
   * - configuration copies (``tests/x8/config_copies.sv``)
     - commit, resets
     - pass
   * - done flag of the exponential sum (``tests/x8/sum_reset_tb.sv``)
     - functional and scan-test resets
     - pass

.. list-table::
   :header-rows: 1

   * - Figure
     - With the extra benches
     - Bench alone
   * - lines covered
     - 99.8% (969 of 971)
     - 99.8%
   * - branches covered
     - 99.2% (392 of 395)
     - 99.2%
   * - mutants caught
     - 29 of 30
     - 27 of 30
   * - control mutants caught
     - 20 of 20
     - 20 of 20
   * - survivors
     - 3
     - 3, 10, 14

The two lines and three branches left out are the scalar unit's negative
saturation of the mean, which the 4-lane block leaves out too, and the
high-half selects of gamma and beta. At 8 lanes a beat is the whole word,
so the high half is never selected. Mutants 10 and 14 break the reset rule
of a clock gate, in an exponential lane and in the row statistics, and the
assertions catch both. The release bars read the bench alone, 27 of 30 and
20 of 20, against the 26 and 14 they ask for.

Mutant 3 has its own section below. The mutant check simulates a
flattened copy of the RTL, in which the lane modules no longer exist. The
copy checker then binds to nothing, so its check counts in the coverage
runs and the runs above, not against mutants. No mutant of this draw fell
in the copies.

In the team's four-state simulator, on the export of commit 66870e6, all
eleven runs pass on the 8-lane RTL with the copy checker bound in, the
resets run passes with the assertions, and the six memory-clock runs pass. All eleven
also pass from all X on a netlist of the same sources made with the
project's synthesis script and the derivative's top, with the same
figures. The 4-lane bench (``--out build/signoff/x4-bench``) still gives
537, 273, 256 and 12, and the 4-lane and ECO 1 reference netlists of
commit 564c506 keep their md5 sums.

The figures above are those of the sources alone. Sign-off's gate-level,
equivalence, crossing and structure checks on the derivative's own
synthesized and routed netlists, the scan shift through its 32 chains, the
four-state runs on its layout netlist and the extra benches on both of its
netlists ran with its layout, first in runs 028 to 030 and last in the
release run, run 036. The scan capture run of the 4-lane
block was not run at 8 lanes.

Done flag of the exponential sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 3 takes the core reset away from the exponential sum's done flag
(``sum_valid``), so the flag takes the tree's valid bit and the row's
delayed last flag on every edge. This breaks the rule that every valid bit
of a pipeline takes the reset (interface document, section Resets), but
only on the first edge of a core reset that meets the last sum of a softmax
row. That edge clears the tree's valid bits and the last flags, so the flag
is clear again from the second edge. The main bench sees only the ports,
and the assertions of ``tb/merlin_nlu_assertions.sv`` do not reach this
flag.

The fourth extra bench (``tests/x8/sum_reset_tb.sv``, top
``nlu_sum_reset_tb``) is written for this case. It sends a 64-element row of
the softmax run and resets the core at each cycle from the edge that takes
its last beat to three cycles past its first output beat, which is 0 to 55
cycles at 8 lanes. The run ``+reset=functional`` does this with resets of 8
cycles, and ``+reset=scan`` in scan test with resets of 2 edges. After each
reset the next row is offered in the first cycle and must match the model
in full, and ``in_ready`` and ``out_valid`` must be low in reset, as in the
main bench. A checker bound into ``nlu_exp_sum`` fails the run when
``sum_valid`` is set after an edge at which the sum was in reset. It also
counts the resets that the sum entered with a row's last sum at its input.
Each run has exactly one, and a run with none fails, so the sweep cannot
drift away from the case.

We applied the mutant by hand to a copy of the derivative's sources (the
flag's reset removed in ``nlu_exp_sum.sv``, under ``build/mutant-x8``) and
ran the bench on both.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Sources
     - Sign-off's coverage check (Verilator), through a copy of the
       configuration that reads the changed copy
     - Simulator, four-state
   * - the derivative's, commit 7739b64
     - both runs pass
     - both runs pass
   * - flag without its reset
     - both runs fail (``sum_valid 1 after an edge in reset``), at clk
       2316 in the functional run and at clk 2491 in the scan-test run
     - both runs fail at the same cycles, and also at clk 3 of power-up,
       where the flag takes unknown inputs (``sum_valid x``)

In the mutant check the bench passes and mutant 3 survives. In the
flattened copy ``nlu_exp_sum`` no longer exists and the flag is a plain
register under a generated name, so the checker binds to nothing and the
bench prints that it checks the ports only.
We know of no port or register that can show the mutant:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Where it could show
     - Why it does not
   * - stream ports
     - The flag's only reader is the sequencer, which sets its
       ``exp_summed`` from it. The sequencer takes the same core reset on
       the same edges, so it is in reset on the flag's wrong edge and on the
       next, in a functional reset of 8 cycles and in a scan-test reset of 2
       edges alike, and ``exp_summed`` stays clear. On the hand-made copy
       every row after a reset matched the model.
   * - a scan-test reset of one edge, shorter than the interface allows
     - The sequencer takes the wrong flag on the first edge after the reset
       and sets ``exp_summed``. The reset has cleared ``exp_busy``, so no
       reciprocal is requested, and the start of the next pass one clears
       ``exp_summed`` before anything reads it. With the bench's scan-test
       resets cut to one edge in a copy, the hand-made mutant failed the
       flag check alone and every row matched the model.
   * - AHB registers
     - No register reads the flag or the sequencer's state. ``STATUS``
       shows the configuration handshake only.
   * - clock gates
     - The flag drives no gate enable, and every pipeline gate is forced
       open in reset, so the gate assertions, which do bind in the flattened
       copy, see nothing.
   * - scan chains
     - On the layout netlist the flag's flop is on a chain, and an unload
       after a capture edge in reset would show it. The mutant check
       simulates the RTL, whose ``scan_out`` is tied to 0.

So mutant 3 stays listed as a survivor, and its test runs where the checker
binds: sign-off's coverage check runs the bench on the sources as they are,
and a lost reset of the flag fails it there. On the sources before commit
cdda0c4 sign-off proved the same mutant equivalent and drew another in its
place. Now the reset reaches the logic through the kit cells of the bypass,
which the proof cuts out, and the proof does not always finish in its
time. In the release run (run 036) the ``make signoff`` run left the
mutant a survivor, and the ``--release`` run on the same build proved it
equivalent, where the main bench alone caught 28 of 30 with mutants 10 and
14 as its survivors.

1.1 GHz grade
-------------

The grade ``merlin_nlu_x8_1100`` has release 2.0's RTL below its top, so it
has no branch of its own to cover. Its bench is the locked bench with a
correction of two clock-ratio assumptions (``tb/clock_ratio.patch``), then
ECO 1's and the derivative's bench patches and the module name. Sign-off
runs it at the grade's ``clk`` of 0.909 ns, where ``hclk`` is 2.75 core
cycles instead of 2.5. The bench keeps time to 1 ps, so its half period is
rounded and the runs go at 0.910 ns, within 0.2% of the grade's period.
The sweep below covers 0.908 and 0.909 ns too.

The correction changes two tests only (run 043). In the ``ahb`` run the
mark that the input must be closed ends on the third rising ``clk`` edge
after an OKAY write clearing ``LOAD`` has ended, instead of when the bus
sequence returns, because the interface specification lets the core
reopen once it has seen the clear through its two-flop synchronizer. In
the ``commit`` run the stream waits at the next beat position of its
block while the next shadow set is written, then stops at that position
of the following row, so that each block lasts for its eight positions at
any ratio of bus time to ``clk`` cycles and each commit meets beats in
flight. The locked bench, which releases 1.2 to 2.0 keep, fails these two runs at
some periods (run 039), so the correction is meant to join the lock.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Question
     - Checked by
   * - Is the grade release 2.0 at the ports?
     - ``make x8-1100-port-compare`` binds a trace of the output ports into
       both tops and runs every bench run on both, release 2.0's RTL with
       the grade's bench chain, at 1.0 ns and at 0.909 ns with the same
       seed. All 22 pairs of traces are equal cycle for cycle (runs 038
       and 043). It fails on a copy of the grade with one reset value
       changed, on a trace cut short and on an empty one. With
       ``X8_1100_COMPARE_BENCH=locked`` release 2.0 runs its own bench,
       and the nine runs that the correction leaves alone are equal at
       both periods.
   * - Does the corrected bench pass at every clock ratio?
     - ``make x8-1100-bench-sweep`` runs the ``ahb`` and ``commit`` runs
       of the main bench and of the two extra benches that run them, at
       112 periods from 0.880 to 1.100 ns, on release 2.0's RTL and on
       the grade's, before and after the correction. After it every run
       passes and the two RTLs' port traces are equal at every period
       (run 043). It fails if any run after the correction fails.
   * - Do the corrected runs still catch a bad core?
     - Three ``[[fault]]`` entries of the grade's sign-off configuration:
       a core that takes a beat while its load window is open, one that
       applies a commit while a row is open, and one whose input reopens
       without the load request's synchronizer. Each turns ``bench`` from
       passing to failing (run 043).
   * - Does the bench pass at 0.909 ns?
     - All eleven runs on the RTL, and 22 of 22 on the synthesized and
       routed netlists from four start states each (runs 044 and 046).
   * - Coverage and mutants
     - 99.8% of lines and 99.2% of branches. At the release bars the
       main bench alone catches 28 of 30 mutants and 20 of 20 in control
       logic, with mutant 3 proved equivalent and mutants 10 and 14
       surviving, which the assertion bench catches (run 046, and CI on
       commit c5f5527).
   * - Extra benches
     - at 0.909 ns on both netlists (``make x8-1100-netlist-benches``): 24
       of 24 runs pass, the reset-entry bench's included (run 046). The memory-clock bench's ``ahb`` run and
       the copy bench's ``commit`` run, which failed there in run 040, bind
       their checkers into the main bench's two corrected runs, so the
       correction reaches them with no change of their own.
   * - Full scan, scan shift, four-state runs
     - ``make x8-1100-checks`` on the release candidate: 32 chains, every
       flop but the four reset synchronizer flops on them, shift through
       all 32, control outputs known after reset on the RTL and on the
       layout netlist (run 041)
