Merlin-NLU integration notes
============================

Merlin-NLU is one hard macro, and the chip places four copies of it in a
column, one beside each matrix engine. Each copy takes the engine's INT16
rows on its west edge and returns INT8 results on its east edge, and it is
programmed over AHB-Lite on the fabric clock. The ports, registers and
protocols are specified in the interface document (Merlin-NLU interface),
and the floorplan and clocking in the specification (Merlin-NLU
specification, sections Floorplan and Clocks, resets and crossings). The
sizes below are those of the frozen outline (Merlin-NLU specification,
section RTL freeze). The block handed off is release 1.5, laid out in full
from the RTL in run 045, and the figures below come from its sign-off in
run 046 unless another run is named.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Width
     - 196.56 um
   * - Height
     - 98.28 um
   * - Orientation in the column
     - R0 for all four copies
   * - Signal layers used inside
     - M1 to M7, except M7 in the middle third of the width
   * - Supply layers
     - M8 and M9, pins on the M8 and M9 straps in the LEF abstract

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``in_last``,
       ``in_mode[1:0]``
     - M4
   * - East
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``, ``out_last``
     - M4
   * - South
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hrst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - M5
   * - North
     - none
     -

The height is divided into eight lane bands of equal height, lane 0 at the
south. Lane i's data pins sit in band i on both edges at a pitch of 0.576
um, and bit b of lane i's output lies on the same track as bit b of lane i's
input. A lane therefore enters and leaves the block at the same height, and
the top routes each lane's bus straight across. The stream control pins sit
at the boundary between bands 3 and 4. On the south edge ``clk`` is at the
middle, ``hclk``, ``hrst_n`` and the AHB inputs lie west of it, and
``rst_n``, the test pins and the AHB outputs lie east of it. The pin
placement file gives the position of each pin.

Placing four copies
-------------------

The four copies stand in one column at the same x, each with its west edge
facing its engine's output and its lane bands level with the engine's lanes.
All four are in R0, so the four stream buses are identical. The north edge
has no pins, so it can abut the routing channel under the next copy to the
north. The south edge needs a channel for its 140 pins, most of
which are the shared AHB bus. Spread over M4 and M6 at one track a net they
take about 5 um, so we expect a channel of about 10 um to hold them with the
clock and repair buffers. The top's router sets the final figure.

The middle third of the block's width (x from 65.52 to 131.04 um) holds no
M7 shape at all. Those tracks, about 1,020 of them at the 0.064 um pitch,
on each copy, are reserved for the top's north-south buses, which can run
the length of the column over all four copies. Elsewhere M1 to M7 belong to
the block, and the top routes no signal on M8 or M9 over it.

Power
-----

``VDD`` and ``VSS`` are M8 and M9 straps that run across the block, and
the top connects its grid to them (the LEF abstract gives both layers as
pins). The block's static drop, from its M9
pins to the cells, is held within 3% per rail (19 mV at 0.63 V) at the
workload's power, with each memory counted at 2.5 mW. The figures below
are sign-off's, at TT on the workload run of the testbench (run 046), and
every one that involves a memory is an estimate, because the memory has a
typical view only.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Logic, clock tree and their leakage (clock 2.34 mW, sequential
       3.99 mW, combinational 3.41 mW)
     - 9.75 mW
   * - Eight memories, the model's own figure
     - 5.74 mW
   * - Eight memories, 2.5 mW each as the specification counts them
     - 20.0 mW
   * - Sign-off's ``power_mw``, the sum
     - 35.5 mW

The memories' own power is low because each macro's ``rclk`` and ``wclk``
are gated by the wrapper's registered requests, so a macro is clocked only
on a cycle where it reads or writes (Merlin-NLU specification, section
Units). On the workload a row or exponential macro reads and writes on
10.6% of the cycles and takes 0.71 mW, gamma and beta 0.75 mW. A steadier
stream raises that figure in proportion to the duty: reading and writing
on every other cycle would cost about 2.8 mW a macro. Without the gates the
model charged 40.9 mW for the eight (release 1.1, run 015).

The static IR drop is computed with each memory at its model's power plus
the 2.5 mW that the specification counts it at: 1.06% on ``VDD`` (7.45 mV
at 0.7 V) and 1.00% on ``VSS`` (7.00 mV). The drops of the two levels add,
so the chip's budget must leave room for the top grid's drop to these pins
on top of the block's 1.06%, which leaves the top 1.9% of the 3% if it is
shared out that way.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - Insertion
   * - ``clk``
     - 1.0 GHz, 100 MHz in scan shift
     - middle of the south edge
     - 350 ps at most at SS, skew 80 ps at most
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``, 100 MHz in scan shift
     - south edge, just west of ``clk``
     - small tree near the south edge, measured

Either clock may run at any lower frequency, at any ratio and phase to the
other, with the reset lengths that section Resets gives for a slower
``clk``.

The ``clk`` insertion counts all clock pins inside, the memories' included.
Its limit of 350 ps lets the top treat each copy's ``clk`` pin as a sink
with a known internal delay and balance the four copies against each other
and against the engines. The table gives the insertion (latest clock pin)
and skew over every flop and memory clock pin in run 046.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``hclk`` insertion
     - ``hclk`` skew
   * - SS
     - 281.2 ps
     - 61.7 ps
     - 188.4 ps
     - 20.9 ps
   * - TT
     - 209.2 ps
     - 51.3 ps
     - 136.1 ps
     - 18.6 ps
   * - FF
     - 169.3 ps
     - 46.6 ps
     - 107.2 ps
     - 17.7 ps

The earliest ``clk`` pins are the memories' (219.5 ps at SS, the write
clock of buffer A's lower macro), which are clocked ahead of the registers
that launch into them through their request gates (Merlin-NLU
specification, section Clock tree). The latest are the read address
registers of buffer B's lower macro. Over the flops alone the skew at SS
is 53.4 ps, and the mean arrival at the port registers, which the port
budgets count from, is 232.4 ps.

The block's own hold slack at sign-off is +14.6 ps at FF, +29.2 ps at TT
and +41.3 ps at SS in the functional mode, and +13.3, +26.8 and +41.3 ps
in scan shift, where the worst paths at FF and TT run from ``in_data`` into
the input port's registers. The top's flat timing can read a block's
internal hold a few ps worse, so it has those figures to spend. The setup
slack is +28.6 ps at SS in the functional mode.

The Liberty models hold the block's own OCV in their setup and hold arcs
(5% on cells and nets, 10% on the memories), but not in their
clock-to-output arcs, so the top applies its usual 5% cell derate to the
macro and no further derate to its checks. Clock uncertainty is not in the
models. Each output pin's capacitance stands for the block's wire to the
port. The models cover the functional mode.

Resets
------

``rst_n`` resets the core and ``hrst_n`` the fabric side. Both are active
low and may be asserted and released at any time, because each passes
through a two-flop synchronizer in its domain. Each must be held low for at
least 8 cycles of its own clock with that clock running, which is 8 ns for
``rst_n`` and 20 ns for ``hrst_n`` at the rated clocks, and ``hrst_n`` also
for at least 8 ``clk`` cycles where ``clk`` is the slower (Merlin-NLU
interface, section Resets). The logic enters reset on the second
rising edge of its clock after the pin falls and leaves it on the second
rising edge after the pin rises.

At power-up both clocks are started, both resets are held for their minimum
length, and they are released in either order. The core then waits with
``in_ready`` low until software commits a configuration. A later core reset
alone keeps the committed configuration, gamma and beta, and the core
reloads the configuration by itself. A fabric reset alone clears the
shadow set, ``CTRL``, ``ERROR`` and ``CONFIG_VALID``, while the stream runs
on with the active set. Software then writes and commits the shadow set
again, or a later core reset stops the stream until it does.
An AHB transfer addressed while ``hrst_n`` is low is not lost silently. It
ends with ERROR and changes nothing, after the release for a fabric reset
alone and during the reset while the core is in reset too, so software
should wait for the release. ``hrst_n`` resets the block's fabric side
only and assumes that the bus master keeps running. At power-up, after scan
test and with any reset of the bus master or interconnect, both resets must
be low together for at least their minimum lengths, with both clocks
running (20 ns at the rated clocks). The interface document (Merlin-NLU interface, section
Resets) gives the full behaviour.

``ahb_hready`` may come from an interconnect or be tied to the block's own
``ahb_hreadyout`` when the block is the only slave on its bus. The one bus
flop that a fabric reset does not clear is cleared while the core is in
reset as well, so the outputs are defined after the power-up reset in both
cases, and the four-state run of the layout netlist is made in both.

Programming
-----------

The slave decodes 4 KiB and accepts word transfers only. A copy is brought
into service in this order.

#. Write the shadow set, ``SM_LEN`` to ``GELU_SHIFT``. For example, an input
   scale of 2^-10 gives ``SM_SCALE`` = 92, and a layer-norm length of 768
   gives ``LN_LEN`` = 768 and ``LN_RECIP`` = round(2^24 / 768) = 21,845.
#. Write ``CTRL`` with ``COMMIT`` set.
#. Poll ``STATUS`` until ``COMMIT_PENDING`` reads 0. ``CONFIG_VALID`` then
   reads 1 and the core takes rows.
#. Write ``CTRL`` with ``LOAD`` set and poll ``STATUS`` until ``WINDOW_OPEN``
   reads 1. The core has then closed its input and the accepted rows have
   left.
#. Write the gamma words at 0x400 + 8w + 4h and the beta words at
   0x800 + 8w + 4h, two halves for each word w of eight elements. A gamma or
   beta write issued right behind a ``CTRL`` write gets ERROR, so no
   ``CTRL`` write goes between them.
#. Write ``CTRL`` with ``LOAD`` clear. The input reopens once the core has
   seen the clear. Before the next load, poll until ``WINDOW_OPEN`` reads 0.

A new configuration is committed the same way at any time. It takes effect
at a row boundary after every accepted row has left, so no row is split
between two configurations. Software folds the output scale of layer norm
into gamma, beta and ``LN_SHIFT``, and the reference model's
``gelu_constants()`` gives the GELU registers for an input and output scale.

Stream and bus timing
---------------------

The budgets count from the mean clock arrival at the block's port registers.
Each output comes from a flop, and each input goes into a register
(``out_ready`` into the output skid register only). ``in_ready`` and
``out_valid`` also pass a gate with the core's synchronized reset, so that
neither port takes or gives a beat on the edge after the core enters reset.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Driver and load assumed
   * - ``in_*`` and ``out_ready``
     - 400 ps
     -
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``out_*`` and ``in_ready``
     -
     - 450 ps
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``ahb_*``
     - 1.25 ns
     - 1.25 ns
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - other ports
     -
     -
     - ``BUFx4_ASAP7_75t_R``, 10 fF

The minimum delays are 0, so the block itself meets hold for a neighbour
that launches right on the clock edge. The reset pins are asynchronous to
both clocks, and their paths inside are bounded to 1.0 ns.

Hand-off views
--------------

``make views`` writes the views from the routed database into
``build/views``, one corner a session, and ``make check-views`` checks them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``merlin_nlu.gds``
     - the full layout, with the memories as references only (see below)
   * - LEF abstract
     - ``merlin_nlu.lef``
     - outline, signal pins on M4 and M5 at their edges, ``VDD`` and
       ``VSS`` pins on the M8 and M9 straps, obstructions on M1 to M9
       elsewhere, with M7 open over the middle third
   * - Liberty
     - ``merlin_nlu_SS.lib``, ``_TT``, ``_FF``
     - functional mode at each corner, whose port arcs agree with the
       routed block's own timing within 10 ps
   * - Pin placement file
     - ``merlin_nlu_pins.tcl``
     - layer and centre of each pin, as ``place_pin`` commands
   * - Netlist
     - ``merlin_nlu.v``
     - the final netlist with the scan chains stitched, without fill, tap
       and decap cells
   * - SPEF
     - ``merlin_nlu_SS.spef``, ``_TT``, ``_FF``
     - parasitics extracted from the final layout
   * - SDC
     - ``merlin_nlu_func.sdc``, ``merlin_nlu_shift.sdc``
     - the functional and scan shift modes, with the port budgets counted
       from this layout's mean clock arrival at the port registers
   * - Scan chains
     - ``merlin_nlu_scan_chains.txt``
     - every chain in shift order with its clock, its length and its
       inversion, and every flop with its inversions (see Scan)
   * - Spare cells
     - ``merlin_nlu_spares.txt``
     - every instance named ``spare_*``, counted by master and by third of
       the core, with its place and the net on each of its inputs

The kit's ``fakeregfile_128x64`` has a LEF and a Liberty view but no layout.
The GDS therefore holds an empty cell of that name, placed eight times, and
the chip's GDS merge must put the memory's layout in its place.

The abstract leaves the M8 and M9 straps open, so the top's grid can land
on either layer. The top may route on M7 over the middle third of the width,
where the abstract holds nothing, and nowhere else over the block.

Each Liberty model has setup and hold arcs on every input against the clock
that captures it, a clock-to-output arc on every output, and the
capacitance, insertion and pulse width limits of ``clk`` and ``hclk``. Three
inputs have no arc. ``scan_en`` and ``test_mode`` are held at 0 in the
functional mode, and ``ahb_htrans[0]`` drives nothing inside, since the
slave reads only bit 1. The clock-to-output arcs count from the clock pin
and include the insertion, which the model also gives as a clock tree path.
A timer with an ideal clock at the top takes that insertion off again, so
the top should time the block with propagated clocks. The memories have a
typical Liberty view only, so timing figures through them carry a 10% derate
and are estimates. The platform has one set of extraction rules, so the
three SPEF files hold the same parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
   * - ``make check-pins``
     - The abstract and the pin file name the same pins at the same layer
       and centre, and both keep the pin plan of the specification (edges,
       layers, lane bands and tracks). The supply pins are on M8 and M9
       only, nothing is on M7 over the middle third, and the rest of M1 to
       M9 is obstructed.
   * - ``make read-views``
     - A fresh session reads the kit's LEF and Liberty, the memory's, the
       abstract and the three models, and links the netlist with no error
       and no cell left without a model. The models have the abstract's
       pins and the arcs above. A second session links a top that holds the
       block from its abstract and models alone, and times through it at
       each corner, where the clock to output must fall from SS to FF.
   * - ``make spare-report``
     - At least one spare cell is found, and no spare input is open.
   * - ``make check-liberty``
     - Every port arc of each model is within 10 ps of the routed block's
       own timing at that corner.

All four passed in run 046. The largest difference between a model arc and
the block's own timing was 5.80 ps at SS, 3.54 ps at TT and 2.59 ps at FF,
each on the hold arc of ``in_valid``.

Throughput and latency
----------------------

The block is built with ``LANES`` = 4, so each stream beat of eight elements
takes two cycles inside and throughput is half the 8-lane figure. The
workload run of the testbench measures the steady-state row times below
(run 046).

.. list-table::
   :header-rows: 1

   * - Function
     - Limit at 4 lanes
     - Measured
   * - Softmax, 1,024-element rows
     - 600 cycles a row
     - 537
   * - Layer norm, 1,024-element rows
     - 320 cycles a row
     - 273
   * - GELU
     - 256 cycles a 1,024-element row (4 elements a cycle)
     - 256
   * - GELU latency, ``in_data`` to ``out_data``
     - 12 cycles
     - 12

The GELU latency is fixed at 12 cycles from the cycle a beat is accepted to
the cycle its result is offered, so the chip can align the residual stream
with a fixed delay. A GELU row is taken only when no buffered row is still
in flight (Merlin-NLU interface, section Input stream).

Spare cells
-----------

The layout carries 584 spare cells in 52 clusters for metal-only changes,
1% of the placed cells. Each cluster holds two NAND2, two NOR2, an INVx1,
an INVx2, a BUFx2, an AO21 and an OA21 (RVT), a scan flop (``SDFHx1``) on
``clk``, and a ``TIELOx1`` that ties every spare input low. Clusters in the
tiles that hold ``hclk`` registers have a second flop on ``hclk`` (12 in
all). One cluster stands in each tile of a 10 by 4 grid over the core, and a
second one in each of the twelve tiles with the most lane cells. The spare
outputs are open, the spare flops hang on their clock trees and are not in
the scan chains, and all of them are kept out of repair. The spare cell
report of the views lists every spare with its place, its input ties and
whether a change uses it (153 in the west third, 273 in the middle third and
158 in the east third, none used, run 046).

The ``TABLE`` flag
------------------

Bit 2 of ``ERROR``, ``TABLE``, is set by a gamma or beta write that the
slave refuses with ERROR (Merlin-NLU interface, section Errors). Software
that sees an imprecise bus fault during a table load can read it to learn
that a table word was lost, and clears it by writing 1 to bit 2. ``ID``
(0x4E4C_5504) does not tell a block with the flag from one without it,
where bit 2 reads 0. Every copy on a chip is of the same release, and a
driver tests the flags of ``ERROR`` bit by bit rather than comparing the
whole register with zero.

The flag's flop (``u_ahb_regs.error_reg[2]``) is an ordinary register of
the AHB slave, so the stitch puts it on an ``hclk`` chain with the rest of
the fabric side, and the block is fully scanned (flop 20 of chain 10, see
Scan). Pattern generation at the top must take the chain description of
these views, ``merlin_nlu_scan_chains.txt``, because the order, length and
inversion of every chain are those of this layout alone. Every view, the
chain description included, is written by ``make views`` from the routed
database of this layout into ``build/views`` (see Hand-off views).

Estimates
---------

The kit's memory has a typical Liberty view only, which every corner reads
with a 10% derate. Every timing figure through a memory (its read data, its
input setup and hold, and the clock-to-output arcs of the models that pass
through one) is therefore an estimate, and so are the power and IR figures,
which take each memory at its model's power and add 2.5 mW to it.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``hclk`` 400 MHz
   * - Scan shift
     - 1
     - 1
     - both at 10 ns

The block has 24 scan chains, ``scan_in[i]`` to ``scan_out[i]``, of at most
450 flops each as stitched (355 to 361 on ``clk`` and 314 on ``hclk`` in
run 046), and a change may lengthen one up to 500. Each chain stays within
one clock domain, and two of them are on ``hclk`` (chains 10 and 17). The
SDC times every ``scan_in`` and ``scan_out`` pin against both ``clk`` and
``hclk``, with 400 ps outside the block in every mode (4% of the 10 ns
shift period). ``test_mode`` takes the reset pins past their synchronizers,
so the top controls both resets directly in test. Both inputs are static in each mode,
and in functional use the top ties them low.

Every flop is on a chain except the unused spare flops and the four flops
of the two reset synchronizers, which ``test_mode`` bypasses. Each data
synchronizer's first stage is directly followed on its chain by its own
second stage, so no chain ends on a first stage (``make sync-pairs``, 10
pairs on the chains in run 046, none split).

The scan flops have QN only, so a chain inverts once for each flop. The
chain description, ``merlin_nlu_scan_chains.txt``, is written from the
routed database and gives what pattern generation at the top needs. A line
``chain 10 scan_in[10] scan_out[10] hclk 314 0`` gives the index, the two
pins, the clock, the number of flops and the inversion from scan input to
scan output. The flop lines under it follow in shift order, the first one
nearest ``scan_in``. Each gives the position, the instance, the cell, the
inversion from the scan input to the flop's state and the inversion from
the state to the scan output. To load value v into a flop, the bit that
reaches it is v XOR its first inversion, and a flop holding v shows v XOR
its second inversion at the scan output. For example, the ``TABLE`` flop
(``u_ahb_regs.error_reg[2]``) is flop 20 of chain 10 with inversions 1 and
1, so a set flag is loaded with a 0 from ``scan_in[10]`` and shows a 0 at
``scan_out[10]``.

Eight-lane derivative
---------------------

``merlin_nlu_x8`` is the same block at 8 lanes, built as a macro of its own
with its own module name, so its views and the chip model carry that name
and a library can hold it beside the 4-lane block. It streams 8 elements a
cycle and meets the specification's 8-lane throughput (287, 151 and 128
cycles a row on the workload) with a GELU latency of exactly 11 cycles, one
less than the 4-lane block, so the chip's residual stream must be delayed
by 11 cycles for it. ``ID`` reads 0x4E4C_5508. Ports, registers,
programming, stream and bus budgets and the reset rules are those of the
4-lane block, apart from the scan ports. The derivative handed off is release 2.2, laid out in full from
the RTL in run 045. The figures below are those of its sign-off in run 046,
where a run is not named otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Width
     - 239.76 um
     - 046
   * - Height
     - 119.88 um
     - 046
   * - Column of four copies in R0
     - 239.76 by 479.52 um, channels aside
     - 046
   * - Middle third without M7
     - x from 79.92 to 159.84 um, about 1,250 tracks at 0.064 um
     - 046
   * - Lane band
     - 14.985 um, eight bands, lane 0 at the south
     - 046

The edges, layers and pin order are the 4-lane block's (Outline and pins
above), scaled to the new height. Lane i's data pins sit in band i on both
edges at a pitch of 0.576 um, with bit b of its output on the track of bit
b of its input, so the top still routes each lane straight across. The
stream control pins sit on the line between bands 3 and 4, at y = 59.94 um.
The south edge holds 156 pins, 16 more than the 4-lane block's.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``in_last``,
       ``in_mode[1:0]``
     - M4
   * - East
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``, ``out_last``
     - M4
   * - South
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hrst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - M5

The derivative has 32 scan chains, 30 on ``clk`` and 2 on ``hclk`` (chains
12 and 24), with 311 to 450 flops a chain. Each ``scan_in[i]``
sits beside its ``scan_out[i]``, half of the pairs in each outer third of
the south edge. The 102 spare flops are stitched into the chains of their
clock, so every flop but the four reset synchronizer flops is on a chain,
and a metal-only change that uses a spare flop leaves the chain description
valid. Each data synchronizer's two stages stand next to each other on
their chain, as in the 4-lane block. The description,
``merlin_nlu_x8_scan_chains.txt``, has the format given under Scan, and
pattern generation takes the one written with these views.

The power on the workload at TT is an estimate, because the memories have a
typical view only.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Logic, clock tree and their leakage (clock tree 4.2 mW)
     - 16.6 mW
   * - Eight memories, the model's own figure
     - 8.2 mW
   * - Eight memories, 2.5 mW each as the specification counts them
     - 20.0 mW
   * - Sign-off's ``power_mw``, the sum
     - 44.8 mW

The ``clk`` insertion counts every flop and memory clock pin, as for the
4-lane block. The top balances each copy's ``clk`` pin as a sink with this
internal delay, and it must not reuse the 4-lane block's figure, which is
43.3 ps shorter at SS. The latest pins are registers of lane 3's
exponential unit, near the middle of the height, and the earliest is the
write clock of the exponential buffer's lower macro, which the memory clock
rule sets ahead of its launch registers. Sign-off's own figures at SS are
281.3 ps of latency, which is the mean arrival at the port registers that
the port budgets count from, and 39.5 ps of skew.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` earliest
     - ``clk`` skew
     - ``hclk`` insertion
     - ``hclk`` skew
   * - SS
     - 324.5 ps
     - 264.5 ps
     - 60.0 ps
     - 213.8 ps
     - 31.7 ps
   * - TT
     - 241.1 ps
     - 190.4 ps
     - 50.6 ps
     - 166.2 ps
     - 31.2 ps
   * - FF
     - 195.3 ps
     - 149.1 ps
     - 46.2 ps
     - 140.4 ps
     - 35.5 ps

The block's own hold slack at sign-off is +2.5 ps at FF, +6.2 ps at TT
and +5.0 ps at SS in the functional mode, and +2.4, +6.4 and +5.4 ps in
scan shift. In every case the worst path is an AHB input
(``ahb_hwdata[30]`` into the write data register of the gamma memory),
with the minimum input delay of 0 counted from the mean clock arrival at
the port registers. Between registers the worst hold slack is +10.7 ps at
FF, +16.1 ps at TT and +20.0 ps at SS in both modes, on ``clk``. Hold
repair keeps a margin of 14 ps over the flow's estimate, the gap between
the flow's and sign-off's hold slack that run 031 measured. The top's flat
timing, which can read a block's internal hold a few ps worse, has the
figures above to spend, and on the AHB data inputs that is only a few ps.
Setup closes with +26.8 ps at SS in the functional mode.

The block's static drop from its M9 pins to the cells is 1.00% of the
supply at worst, 7.02 mV on ``VDD`` and 6.77 mV on ``VSS`` at 0.7 V, with
each memory at its model's power plus 2.5 mW. The drops of the two levels
add, so the top's grid may drop at most 2.00% to these pins if the 3% is
shared out that way. The figure is an estimate for
the same reason as the power.

The reset rules of section Resets hold unchanged, and ``test_mode`` takes
both reset pins past their synchronizers, as in the 4-lane block.

``make x8-views`` writes the derivative's views from its routed database
into ``build/x8/views``, one corner a session, with every file named
``merlin_nlu_x8`` in place of ``merlin_nlu``. ``make x8-check-liberty`` and
``make x8-check-views`` run the checks of section Hand-off views on them,
with the 32 scan pairs and the GDS's M7 over the middle third checked as
well, and ``make x8-netlist-benches`` runs the extra benches on the
synthesized and the layout netlists. Run 046 built and checked them on the
release layout, where every model port arc was within 1.43 ps of the
block's own timing at SS, TT and FF.

Speed grade at 1.1 GHz
----------------------

``merlin_nlu_x8_1100`` is the eight-lane block with ``clk`` at 0.909 ns, so
the chip can run its matrix engines at 1.1 GHz. It drops into the
eight-lane block's place in the column of four: the outline (239.76 by
119.88 um), the pin file, the 32 scan pairs, the power pins and the reset
rules are the eight-lane block's, and so are the function, the registers
and the cycle counts (287, 151 and 128 cycles a row and a GELU latency of
exactly 11), so the top keeps its floorplan, its bus routing and its
residual delay. Only the module name differs, so a library can hold both
macros. ``ID`` reads 0x4E4C_5508, as in the eight-lane block. The grade
handed off is release 2.3, laid out in full from the RTL in run 045, and
the figures below are those of its sign-off in run 046.

The pin file that ``make x8-1100-views`` writes equals the eight-lane
block's apart from the design name (``make x8-1100-check-pin-file``, 358
pins), and the pin-band check passes 19 of 19 on a fresh read of the
abstract, the pin file and the GDS. The chain description has the format
given under Scan, with 32 chains of 316 to 450 flops (``hclk`` on chains
13 and 24). The chains are the grade's own, so pattern generation takes
the grade's description and not the eight-lane block's.

The stream and bus budgets are unchanged in ns: 400 ps of input and 450
ps of output delay on the streams and 1.25 ns on AHB-Lite, against a
``clk`` of 0.909 ns. The crossings between ``clk`` and ``hclk`` and the
asynchronous inputs are bounded at 0.909 ns inside the block.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT on the workload
   * - Logic, clock tree and their leakage
     - 18.3 mW
   * - Eight memories, the model's own figure
     - 8.7 mW
   * - Eight memories, 2.5 mW each as the specification counts them
     - 20.0 mW
   * - Sign-off's ``power_mw``, the sum
     - 47.0 mW

The ``clk`` insertion counts every flop and memory clock pin, as for the
eight-lane block, and the top balances the grade's ``clk`` pin with these
figures, not the eight-lane block's. The latest pins are read address
registers of the beta memory, and the earliest is the read clock of buffer
A's upper macro. Sign-off's own figures at SS are 266.9 ps of latency, the
mean arrival at the port registers, and 45.0 ps of skew.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` earliest
     - ``clk`` skew
     - ``hclk`` insertion
     - ``hclk`` skew
   * - SS
     - 319.3 ps
     - 252.8 ps
     - 66.5 ps
     - 205.6 ps
     - 28.1 ps
   * - TT
     - 230.8 ps
     - 182.9 ps
     - 47.8 ps
     - 152.7 ps
     - 24.3 ps
   * - FF
     - 183.0 ps
     - 141.7 ps
     - 41.3 ps
     - 126.8 ps
     - 25.7 ps

The block's own hold slack at sign-off is +12.0 ps at FF, +19.8 ps at TT
and +28.3 ps at SS, in both modes, with the eight-lane block's repair
margin of 14 ps. The AHB inputs have at least +13.5 ps at FF. Hold does not
depend on the period, but the two layouts differ, so the top budgets each
macro with its own figures. Setup closes at 0.909 ns with +15.1 ps at SS in
the functional mode.

The block's static drop from its M9 pins to the cells is 1.21% on ``VDD``
(8.48 mV at 0.7 V) and 1.22% on ``VSS`` (8.53 mV), with each memory at its
model's power plus 2.5 mW, so the top's grid may drop at most 1.78% to
these pins if the 3% is shared out that way. The block draws about 67 mA
on each rail on the workload. Power and drop are estimates for the same
reason as the eight-lane block's.

``make x8-1100-views`` writes the grade's views into
``build/x8_1100/views`` with every file named ``merlin_nlu_x8_1100``, and
``make x8-1100-check-liberty`` and ``make x8-1100-check-views`` check them
as for the eight-lane block. In run 046 every model port arc was within
1.96 ps of the block's own timing at SS, TT and FF.

The grade is signed off as release 2.3 at commit 795da78. In run 046
``make signoff`` ran every sign-off run against the release bars and ended
SIGNOFF PASS for all three blocks, the grade with 30 checks passed. The
synthesized netlists and routed DEFs of all three matched the md5 sums that
run 045 recorded, so they are run 045's layouts. The grade's bench is
the locked bench with a correction of two clock-ratio assumptions that fail
at 0.909 ns (runs 039 and 043, see the release notes).
