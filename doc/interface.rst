Merlin-NLU interface
====================

Merlin-NLU takes rows of INT16 values from the matrix engine on a valid/ready
stream, computes softmax, layer norm or GELU on each row, and returns INT8
results on a second stream in the order the rows arrived. Software sets the
row lengths, scales and the layer-norm gamma and beta over an AHB-Lite slave
on the fabric clock. This document gives everything that can be seen at the
ports and registers. The arithmetic of each function is defined in the
specification (Merlin-NLU specification, section Arithmetic) and by the
reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hrst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - input beat accepted when high together with ``in_valid``; a flop
       masked by the core's synchronized reset
   * - ``in_data``
     - in
     - 128
     - clk
     - lane i (0 to 7) in bits 16i+15:16i, INT16
   * - ``in_last``
     - in
     - 1
     - clk
     - last beat of a row
   * - ``in_mode``
     - in
     - 2
     - clk
     - 0 softmax, 1 layer norm, 2 GELU, 3 reserved; read on a row's first beat
   * - ``out_valid``
     - out
     - 1
     - clk
     - output beat valid; a flop masked by the core's synchronized reset
   * - ``out_ready``
     - in
     - 1
     - clk
     - output beat accepted when high together with ``out_valid``
   * - ``out_data``
     - out
     - 64
     - clk
     - lane i in bits 8i+7:8i; UINT8 for softmax, INT8 otherwise; from flops
   * - ``out_last``
     - out
     - 1
     - clk
     - last beat of a row; from a flop
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - only 2 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - bus ready, high when the previous transfer ends
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - slave ready; from a flop
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data; from flops
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR; from a flop
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - clk or hclk
     - one input a scan chain
   * - ``scan_out``
     - out
     - 24
     - clk or hclk
     - one output a scan chain

The scan chains are stitched after synthesis. In the RTL ``scan_out`` is tied
low and ``scan_in`` is unread.

Input stream
------------

A beat is taken on a rising ``clk`` edge where ``in_valid`` and ``in_ready``
are both high. Once ``in_valid`` is raised, ``in_data``, ``in_last`` and
``in_mode`` must hold steady until the beat is taken. ``in_ready`` may rise
and fall while ``in_valid`` is low.

Rows and lengths
~~~~~~~~~~~~~~~~

A row is a sequence of beats. ``in_mode`` on its first beat alone sets its
function. ``in_mode`` on later beats is ignored, and no register selects,
enables or overrides the function. Each function has a programmed row
length (``SM_LEN``, ``LN_LEN``, ``GELU_LEN``) of 8 to 1,024 elements, a
multiple of 8. A row closes at the first of these two beats:

* the beat with ``in_last`` high;
* the beat that brings the row to its programmed length.

A row that closes without ``in_last``, or whose ``in_last`` comes before the
programmed length, sets the sticky ``LENGTH`` error flag. It is still
processed with the elements it has, and the next beat starts a new row. The
layer-norm scalars then use the programmed length and reciprocal, as they
always do.

A row whose first beat has mode 3 (reserved) is taken and dropped. It
produces no output, sets the sticky ``MODE`` error flag, and closes at
``in_last`` or at 1,024 elements. It never sets ``LENGTH``.

When in_ready is high
~~~~~~~~~~~~~~~~~~~~~

Softmax and layer-norm rows are buffered. GELU rows stream through without a
buffer. The input port decides on each row before it takes the row's first
beat, so that a GELU beat never waits inside the block behind a buffered row.

* ``in_ready`` is low while the core is in reset, and after a core reset
  until the core holds a committed configuration (``STATUS.CONFIG_VALID`` on
  the fabric side, see Configuration).
* After the last beat of a softmax or layer-norm row, ``in_ready`` is low for
  at least one cycle. The port then looks at the waiting ``in_mode`` and
  raises ``in_ready`` once the row can go in without waiting inside: a
  softmax or layer-norm row when a row buffer is free, a GELU row when no
  earlier row has an output beat still to leave the block, a reserved row at
  once.
* Within a GELU row, ``in_ready`` stays high as long as fewer than 12 GELU
  beats have been taken and not yet left at the output port. This bounds the
  latency of every GELU beat to 12 cycles whenever ``out_ready`` stays high,
  also after an output stall.
* A pending commit or load request closes the input at the next row
  boundary. ``in_ready`` then stays low until the request is served.
* A GELU row that follows a GELU row needs no pause.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in ``clk`` cycles from the edge that takes a beat at the
input to the edge that takes its result at the output. With ``out_ready``
high, every GELU beat has a latency of 11 cycles at 8 lanes and 12 at 4
lanes, where the second half of a beat follows the first by one cycle. The steady-state figures at
8 lanes, with ``out_ready`` high and rows of 1,024 elements sent back to back,
are at most 300 cycles a softmax row, 160 a layer-norm row and 128 a GELU row.
At 4 lanes each beat takes two cycles and the row figures double.

Output stream
-------------

A beat leaves on a rising ``clk`` edge where ``out_valid`` and ``out_ready``
are both high. Once ``out_valid`` is raised, it stays high and ``out_data``
and ``out_last`` hold until the beat leaves, unless a core reset drops the
beat. Every row of m elements gives m/8 output
beats, lane i of output beat j being element 8j+i of the row, and
``out_last`` marks the row's last beat. Rows leave in the order they
arrived. ``out_ready`` may be low for any time; no result is lost.

AHB-Lite slave
--------------

The slave decodes 4 KiB. Only word transfers (``ahb_hsize`` 2, address bits
1:0 zero) are accepted. Every register read and write and every gamma or
beta write completes with an OKAY response, unless this section gives an
ERROR for it. Writes to ``CTRL``, ``SM_LEN``, ``LN_LEN`` and ``GELU_LEN``
take one wait state, because their response depends on the write data. No
other transfer has a wait state, and a transfer refused for its size or its
address bits 1:0 gets ERROR without one at any address, these four included.
A read right behind a write to the same register returns the new value. An
ERROR takes two cycles (``ahb_hreadyout``
low and ``ahb_hresp`` high, then both high), and a transfer answered with
ERROR changes nothing, except that from release 1.3 most refused gamma and
beta writes set ``ERROR.TABLE`` (see Errors). IDLE and BUSY transfers get a zero-wait OKAY.

The ERROR cases are:

* ``ahb_hsize`` other than 2, or address bits 1:0 not zero;
* an address that no register, gamma or beta word occupies;
* a write to a read-only register;
* a write of a length register whose whole 32-bit value is not a multiple
  of 8 from 8 to 1,024;
* a write to ``CTRL`` with ``COMMIT`` set while a commit is pending;
* a gamma or beta write outside the load window (see Gamma and beta);
* a gamma or beta read (the memories are read on ``clk`` only);
* a transfer addressed to the slave while it is in reset (see Resets).

Registers
~~~~~~~~~

Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E4C_55nn
     - nn is LANES
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``COMMIT`` (write 1 to commit the shadow set, reads 1 while a
       commit is pending), bit 1 ``LOAD`` (gamma and beta load request)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``COMMIT_PENDING``, bit 1 ``WINDOW_OPEN`` (``LOAD`` set and
       the window reported open), bit 2 ``CONFIG_VALID``
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``LENGTH``, bit 1 ``MODE``, bit 2 ``TABLE`` (release 1.3
       on, see Errors)
   * - 0x010
     - ``SM_LEN``
     - RW
     - 1024
     - bits 10:0, softmax row length in elements
   * - 0x014
     - ``SM_SCALE``
     - RW
     - 0
     - bits 15:0, log2(e) times the input scale, Q0.16
   * - 0x018
     - ``LN_LEN``
     - RW
     - 1024
     - bits 10:0, layer-norm row length n in elements
   * - 0x01C
     - ``LN_RECIP``
     - RW
     - 0x4000
     - bits 23:0, round(2^24 / n)
   * - 0x020
     - ``LN_SHIFT``
     - RW
     - 0
     - bits 3:0, right shift after the gamma multiply
   * - 0x024
     - ``GELU_LEN``
     - RW
     - 1024
     - bits 10:0, GELU row length in elements
   * - 0x028
     - ``GELU_CLIP``
     - RW
     - 0
     - bits 14:0, input magnitude where the error function saturates
   * - 0x02C
     - ``GELU_C``
     - RW
     - 0
     - bits 15:0, polynomial constant
   * - 0x030
     - ``GELU_ONE``
     - RW
     - 0
     - bits 15:0, the integer form of one
   * - 0x034
     - ``GELU_MULT``
     - RW
     - 0
     - bits 15:0, output multiplier
   * - 0x038
     - ``GELU_SHIFT``
     - RW
     - 0
     - bits 5:0, output right shift
   * - 0x400 to 0x7FC
     - ``GAMMA``
     - WO
     -
     - gamma word w, half h at 0x400 + 8w + 4h
   * - 0x800 to 0xBFC
     - ``BETA``
     - WO
     -
     - beta word w, half h at 0x800 + 8w + 4h

Gamma and beta word w holds the INT8 values of elements 8w to 8w+7. Half 0
carries elements 8w to 8w+3 in bytes 0 to 3, half 1 elements 8w+4 to 8w+7.
Their contents are not reset and are undefined until written.

Configuration
~~~~~~~~~~~~~

The registers from ``SM_LEN`` to ``GELU_SHIFT`` form the shadow set. The core
works from its own active copy, so a shadow write never changes a row in
flight. Writing ``CTRL`` with ``COMMIT`` set copies the shadow set into a held
set and starts a commit on the rising ``hclk`` edge that ends the write's
wait state, one cycle before the write ends with OKAY. The held set is not
cleared by ``hrst_n``. The core then closes its input at the next row
boundary, waits until every row it has taken has left at the output, copies
the held set into its active set and reopens the input. The first row with
the new set is taken on the fifth rising ``clk`` edge after the edge that
starts the commit at the earliest, so with ``hclk`` at more than four ``clk``
periods it can be taken before the write has ended. ``COMMIT_PENDING`` reads
1 from the commit write until the core's acknowledgement has returned to
``hclk``, and while a reload request is up. A ``COMMIT`` written then gets
ERROR, so the held set never changes while the core can apply a request. A
commit never splits a row: each row is computed entirely with one
configuration.

After a core reset the core has no active set. It asks the fabric side for
the held set, which comes back through the same commit path, and keeps
``in_ready`` low until it has it. While the core is in reset, the fabric
side raises reload requests one after another and the core acknowledges
each without applying it, so ``COMMIT_PENDING`` reads 0 for a few ``hclk``
cycles between two requests, and can do so once more just after the core
leaves reset. A single 0 after a core reset therefore does not mark the end
of the reload. A ``COMMIT`` accepted in such a gap is applied once the core
is out of reset.

``CONFIG_VALID`` is set when the first commit's acknowledgement returns to
``hclk`` and is cleared by ``hrst_n``. A core reset during a commit still
leaves the core with the new set, because the reload that follows the reset
fetches the held set. While ``CONFIG_VALID`` is clear, a core leaving reset
waits for the next commit. A reload in flight when the fabric reset acts
either completes, and the core runs on the held set with ``CONFIG_VALID``
clear, or is dropped, and the core waits for the next commit. Only a core
that leaves reset by the second rising ``clk`` edge after the slave enters
reset can still load it, no later than the second rising ``clk`` edge after
the next ``hclk`` edge, on which the fabric reset drops the request. A
fabric reset alone leaves the core's active set in place.

Gamma and beta
~~~~~~~~~~~~~~

The gamma and beta memories are read by the layer-norm output pass on
``clk`` and written from the AHB side on ``hclk``. The memory has no rule for
a read and a write that meet, so writes happen only inside a load window in
which the core reads neither memory.

#. Software sets ``CTRL.LOAD``.
#. The core closes its input at the next row boundary, waits until every row
   it has taken has left, and reports the window open. ``STATUS.WINDOW_OPEN``
   then reads 1.
#. Software writes gamma and beta words. A write completes with OKAY only
   while ``LOAD`` is set and the window is open as seen on ``hclk``.
   Commits are accepted and applied inside the window.
#. Software clears ``LOAD``. The window closes on ``hclk`` at the end of that
   write. A gamma or beta write whose address phase overlaps the data phase
   of any ``CTRL`` write gets ERROR. The core sees the clear through its
   two-flop synchronizer, reports the window closed and reopens its input,
   so it takes no beat before the fourth rising ``clk`` edge after the end
   of that write.
#. A new load request starts only once ``hclk`` has seen the window reported
   closed. ``LOAD`` may be set again at once; the request then waits.

The request and the open status form a four-phase handshake: the request
falls only after the window has been seen open, and rises again only after it
has been seen closed. Clearing ``LOAD`` before the window opens therefore
still lets it open and close on ``clk``, and the core pauses for one round
trip. Setting ``LOAD`` again before the request has fallen keeps one window.

Every other gamma or beta write gets ERROR, changes no table word and, from
release 1.3, sets ``ERROR.TABLE`` as the Errors section states. Rows taken
before the load request use the old gamma and beta; rows taken after the
window closes use the new ones.

Errors
~~~~~~

``LENGTH`` and ``MODE`` are set by the core and cross to ``hclk`` through a
four-phase handshake, a few cycles of each clock after the beat that raises
them is taken. That beat is the reserved row's first beat for ``MODE`` and
the beat that closes the row for ``LENGTH``. They stay set until software
writes 1 to them. A clear and a new event in the same cycle leave the flag
set. An event still crossing when
``rst_n`` falls may be lost, and one crossing when ``hrst_n`` falls may set
its flag again after the release.

``TABLE`` is present from release 1.3. It is set by every gamma or beta
write that the slave refuses with ERROR: a write whose size is not a word or
whose address bits 1:0 are not zero, a write outside the load window, and a
write whose address phase overlaps the data phase of a ``CTRL`` write. It is
set on the rising ``hclk`` edge that ends the write's address phase, the same
edge after which the two-cycle ERROR response starts. Software that sees a bus
fault on a table load can then tell from ``TABLE`` that a gamma or beta
word was lost, and load the tables again.

Three kinds of transfer get ERROR on a gamma or beta address and leave
``TABLE`` as it is:

* a gamma or beta read, because a read changes nothing and the processor,
  which waits for the read data, sees that fault at once;
* a transfer that the slave holds or answers as a default slave while it is
  in reset (see Resets), because the fabric reset clears ``LOAD`` as well,
  so a table load that the reset cut has to start again from the load
  request anyway;
* a transfer at 0xC00 or above, which is no gamma or beta address.

``TABLE`` stays set until software writes 1 to bit 2 of ``ERROR``, and
``hrst_n`` clears it like the other two flags. Writes of 1 to bits 0 to 2
clear the flags independently. As for the other two flags, a set and a clear
on the same edge leave ``TABLE`` set. This happens when a refused gamma or
beta write directly follows the ``ERROR`` write that clears the flag, so
that its address phase coincides with that write's data phase. The flag then
reads 1, which is right, because the refused write came last on the bus.

A read of ``ERROR`` returns the flags as they are after the edge that ends
the read's address phase, like every register read. A read and a refused
write never share an address phase, so no read sees a set in its own cycle.
A read directly ahead of a refused write returns ``TABLE`` as it was before
the write. Every later read returns it set, the read that follows the ERROR
response included, until software or the fabric reset clears it.

A refused gamma or beta write taken on the edge at which the slave enters
reset sets ``TABLE`` on that edge, and the reset clears it on the next, so
the flag reads 0 after the reset. The transfer taken on the edge at which
the slave leaves reset is still a transfer taken in reset: it is held, or
answered as by a default slave while the slave sees the core in reset too,
and does not set ``TABLE``. A gamma or beta write taken on the next edge or
later is served. ``LOAD`` is clear after the reset, so such a write gets
ERROR and sets ``TABLE`` until software opens a load window.

Release 1.2 has no ``TABLE``. Bit 2 of ``ERROR`` reads 0 there and ignores
writes, and the ``ID`` value is the same in both releases. Every copy of the
block on one chip is of the same release, so a driver takes the release from
the chip's own revision rather than from the block. A driver that runs on
both must not read a 0 in bit 2 on release 1.2 as proof that no table write
was lost. A driver written for release 1.2 that compares the whole of
``ERROR`` with zero sees bit 2 set on release 1.3 after a refused table
write, so drivers test the flags bit by bit.

Resets
------

Each reset is taken into its own domain through a two-flop synchronizer,
for assertion and release alike, so the logic enters and leaves reset on
its own clock edges. Each reset must be held low for at least 8 cycles of
its own clock, with that clock running, and ``hrst_n`` also for at least 8
``clk`` cycles where ``clk`` is the slower clock. The cycles of its own
clock cover the synchronizer, the pipeline clock gates' latches, which the
reset forces open, and the deepest reset path. The ``clk`` cycles let the
core side see a commit request that the fabric reset drops before software
can commit again and change the held set. At power-up, after scan test, and
for any reset of the bus master or the interconnect, both resets must be
low together for at least these lengths, with both clocks running (20 ns at
the rated clocks).

In scan test (``test_mode`` high) the reset pins bypass the synchronizers
and act on the first rising edge at which they are low. A reset must then
be held low for at least 2 rising edges of its clock, which covers the
deepest reset path. The pipeline clock gates open in the low phase before
the first of those edges, so gated registers take the reset on the same
edge as the others. A memory wrapper's read data register can still load
once on the first edge after such a reset, which no valid bit follows. The
slave's view of the core reset passes its synchronizer in scan test too,
so a short ``rst_n`` pulse there can go unseen by it.

Every valid bit of a pipeline takes the reset, so no pipeline holds a beat
after the first edge at which its domain is in reset. A pipeline stage's
clock gate opens only on an edge at which a beat enters that stage, so
from the end of a reset every such gate stays closed until the first beat
comes. This holds in functional mode and in scan capture (``scan_en``
low).

.. list-table::
   :header-rows: 1

   * - Reset
     - While the logic is in reset
     - After it
   * - ``rst_n`` alone
     - ``in_ready`` and ``out_valid`` are low. Every row taken and not yet
       output is dropped, and a row half taken is dropped. A pending load
       window closes.
     - The next beat starts a new row. The core fetches the held set
       before it raises ``in_ready``, or waits for the next commit while
       ``CONFIG_VALID`` is clear. Sticky error flags, the shadow and held
       sets, gamma and beta are kept. A load request still set reopens the
       window.
   * - ``hrst_n`` alone
     - A transfer addressed to the slave is held in its data phase (see
       below). The shadow set, ``CTRL``, ``ERROR`` and
       ``CONFIG_VALID`` are cleared. A commit in progress either completes
       or is dropped, so the core has the old or the new set. The load
       window closes.
     - A held transfer ends with ERROR. The core's active set is kept and
       the stream runs on.
   * - both
     - both of the above, except that the slave answers as a default slave
       once it sees the core reset (see below)
     - The core waits for a commit before it raises ``in_ready``, unless a
       reload that the fabric reset cuts completes (see Configuration).

``hrst_n`` resets the block's fabric side only. The bus master and the
interconnect keep running through it, as the rules below assume. A reset
that also resets the master or the interconnect must assert ``rst_n``
with ``hrst_n``, as at power-up.

A fabric reset alone holds the transfers addressed to the slave. A transfer
whose address phase is taken while the slave is in reset, and a transfer
whose wait state the reset cuts, stay in their data phase with
``ahb_hreadyout`` low. Each ends with the two-cycle ERROR response on the
first edges after the slave leaves reset, and changes nothing. Any other
data phase, such as that of an IDLE or BUSY transfer, gets the zero-wait
OKAY as usual, and a transfer to another slave is left to that slave.

The slave also sees the core reset, through a two-flop synchronizer on
``hclk``, two to four ``hclk`` cycles after the core enters or leaves
reset. While the slave is in reset and sees the core in reset as well, it
answers as a default slave. With no data phase of its own,
``ahb_hreadyout`` is high and ``ahb_hresp`` low, as for an IDLE transfer.
A transfer addressed to it, and a transfer that it holds, end with the
two-cycle ERROR response during the reset and change nothing. This keeps no
state from before the reset, so the slave's outputs are known a few cycles
into the first reset after power-up, whether ``ahb_hready`` comes from an
interconnect or is tied to ``ahb_hreadyout``. With ``ahb_hready`` tied to
``ahb_hreadyout`` (a slave alone on its bus), a flop that held a transfer
through a fabric reset would otherwise power up at random and could answer
an IDLE bus with ERROR.

Either way a transfer that a fabric reset cuts or takes ends with ERROR
and changes nothing. The ERROR comes during the reset if the slave sees the
core in reset while it holds the transfer, and after the release otherwise.
An ERROR response already under way is always completed, whatever the
slave's reset state, and is never started twice for one transfer.

The slave enters reset on the second rising ``hclk`` edge after ``hrst_n``
falls. Every transfer whose address phase is taken up to and including
that edge gets its usual response, except a ``CTRL`` or length write taken
on that edge, whose wait state the reset cuts, so it is held. The reset
then clears any register that such a transfer wrote, while a gamma or beta
write still reaches the memory.

The slave leaves reset on the second rising ``hclk`` edge after ``hrst_n``
rises, and an address phase taken on that edge gets ERROR. A held transfer
shows the first ERROR cycle after the third edge and ends on the fifth. A
transfer taken on the third edge or later is served. In scan test, where
the pin acts directly, a held transfer ends on the third edge after
``hrst_n`` rises.

The core enters reset on the second rising ``clk`` edge after ``rst_n``
falls. The synchronized reset masks ``in_ready`` and ``out_valid`` from that
edge on, so no beat is taken or leaves on the next edge, and the engine
offers its beat again after the reset. The core leaves reset on the second
rising ``clk`` edge after ``rst_n`` rises, and a beat offered then is taken
once the core holds its set.
