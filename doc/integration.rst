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
section RTL freeze), and the figures those of release 1.2, made by run 017
in ``runs/``.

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
are sign-off's, at TT on the workload run of the testbench (run 017), and
every one that involves a memory is an estimate, because the memory has a
typical view only.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Logic, clock tree and their leakage (clock 2.38 mW, sequential
       3.95 mW, combinational 3.50 mW)
     - 9.83 mW
   * - Eight memories, the model's own figure
     - 5.74 mW
   * - Eight memories, 2.5 mW each as the specification counts them
     - 20.0 mW
   * - Sign-off's ``power_mw``, the sum
     - 35.6 mW

The memories' own power is low because each macro's ``rclk`` and ``wclk``
are gated by the wrapper's registered requests, so a macro is clocked only
on a cycle where it reads or writes (Merlin-NLU specification, section
Units). On the workload a row or exponential macro reads and writes on
10.6% of the cycles and takes 0.71 mW, gamma and beta 0.75 mW. A steadier
stream raises that figure in proportion to the duty: reading and writing
on every other cycle would cost about 2.8 mW a macro. Without the gates the
model charged 40.9 mW for the eight (release 1.1).

The static IR drop is computed with each memory at its model's power plus
the 2.5 mW that the specification counts it at: 1.07% on ``VDD`` (7.5 mV
at 0.7 V) and 1.02% on ``VSS``. The drops of the two levels add, so the
chip's budget must leave room for the top grid's drop to these pins on top
of the block's 1.1%, which leaves the top 1.9% of the 3% if it is shared
out that way.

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
other. Where ``clk`` then runs slower than ``hclk``, ``hrst_n`` must be held
low for at least 8 ``clk`` cycles rather than 8 ``hclk`` cycles, alone or
together with ``rst_n`` (see Resets).

The ``clk`` insertion counts all clock pins inside, the memories' included.
Its limit of 350 ps lets the top treat each copy's ``clk`` pin as a sink
with a known internal delay and balance the four copies against each other
and against the engines. The table gives the insertion (latest clock pin)
and skew over every flop and memory clock pin in run 017.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``hclk`` insertion
     - ``hclk`` skew
   * - SS
     - 264.8 ps
     - 45.1 ps
     - 180.6 ps
     - 23.6 ps
   * - TT
     - 192.9 ps
     - 34.8 ps
     - 131.6 ps
     - 21.2 ps
   * - FF
     - 153.4 ps
     - 29.0 ps
     - 104.4 ps
     - 19.9 ps

The earliest ``clk`` pins are the memories' (219.7 ps at SS), which are
clocked ahead of the registers that launch into them through their request
gates (Merlin-NLU specification, section Clock tree). Over the flops alone
the skew at SS is 27.4 ps, and the mean arrival at the port registers,
which the port budgets count from, is 227.4 ps. Release 1.1 had 258.8 ps
of insertion at SS and memories from 207.9 ps.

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
``rst_n`` and 20 ns for ``hrst_n``. The logic enters reset on the second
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
be low together, with both clocks running, for at least 8 ``hclk`` cycles
(20 ns). The interface document (Merlin-NLU interface, section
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

Throughput and latency
----------------------

The block is built with ``LANES`` = 4, so each stream beat of eight elements
takes two cycles inside and throughput is half the 8-lane figure. The
workload run of the testbench measures the steady-state row times below
(run 017).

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

The layout carries 582 spare cells in 52 clusters for metal-only changes,
1% of the placed cells. Each cluster holds two NAND2, two NOR2, an INVx1,
an INVx2, a BUFx2, an AO21 and an OA21 (RVT), a scan flop (``SDFHx1``) on
``clk``, and a ``TIELOx1`` that ties every spare input low. Clusters in the
tiles that hold ``hclk`` registers have a second flop on ``hclk`` (10 in
all). One cluster stands in each tile of a 10 by 4 grid over the core, and a
second one in each of the twelve tiles with the most lane cells. The spare
outputs are open, the spare flops hang on their clock trees and are not in
the scan chains, and all of them are kept out of repair. The spare cell
report of the views lists every spare with its place, its input ties and
whether a change uses it (156 in the west third, 235 in the middle third and
191 in the east third, run 020).

Release 1.3
-----------

Release 1.3 is release 1.2's layout with ECO 1, a metal-only change that
adds ``TABLE``, bit 2 of ``ERROR``. The flag is set by a gamma or beta write
that the slave refuses with ERROR (Merlin-NLU interface, section Errors).
Software that sees an imprecise bus fault during a table load can read it
to learn that a table word was lost, and clears it by writing 1 to bit 2.
The ``ID`` value is that of release 1.2, and every copy on a chip is of the
same release. A driver for both releases tests the flags of ``ERROR`` bit
by bit, because release 1.3 can return bit 2 set where release 1.2 always
returned 0.

Every cell of release 1.2 keeps its master and its place, filler cells
included, and the supply layers M8 and M9 and the vias between M7 and M9
are unchanged. Only signal wires on M2 to M6 and the vias between M1 and M6
changed, on 25 nets: the 8 new nets of the change, the 11 existing nets
whose pins changed (9 tapped signals and the tie nets of two clusters), and
6 neighbours that the router moved (run 020). The change uses 8 spare cells, the ``hclk`` flop and six gates of
the cluster ``spare_5_1_0`` beside the slave's error registers and one
``AO21`` of the cluster ``spare_5_1_1``. 522 of the 530 spare gates and
flops stay free for later changes.

The block's ports, pins, abstract and pin placement file are those of
release 1.2, so the top's floorplan, routing and grid stay as they are. The
netlist, the Liberty models, the SPEF and the GDS of release 1.3 come from
the ECO database (``build/views-eco1``) and replace release 1.2's. The flag's
flop is outside the scan chains, like every spare, so the chains and their
lengths are unchanged, and scan test does not reach that flop. Release 1.4
closes that gap.

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO 2, a metal-only change that puts the
``TABLE`` flop on a scan chain, so the block is fully scanned again. The
function, the registers and ``ID`` are those of release 1.3.

The flop (``spare_5_1_0_flop_hclk``) is flop 74 of chain 18, the ``hclk``
chain from ``scan_in[18]`` to ``scan_out[18]``, between
``u_gamma_beta.u_sram_gamma.wmask_reg[20]`` and
``u_config_sync.held_reg[133]``. The chain grows from 314 to 315 flops. No
inverter was added, so its inversion from scan input to scan output changes
from 0 to 1, and every flop behind the new one shows its bit inverted at
``scan_out[18]`` against release 1.3. Pattern generation at the top must
therefore take release 1.4's chain description. The other 23 chains are
unchanged.

Three pins changed: the flop's SI and SE, which left their cluster's tie
cell, and the SI of ``held_reg[133]``. Four nets were routed again (the
old link's net, the flop's QN net, a branch of the ``scan_en`` tree and
the cluster's tie net), with wires on M2 to M6 and vias between M1 and M6
only. No cell was added, moved or resized, and M7 to M9 are unchanged
(run 022). The change uses no new spare: 522 of the 530 spare gates and
flops stay free, as in release 1.3.

The abstract and the pin placement file are those of releases 1.2 and
1.3. The netlist, the Liberty models, the SPEF, the GDS and the chain
description of release 1.4 come from the ECO 2 database
(``build/views-eco2``).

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
450 flops each as stitched (360 at most in run 017), and a change may
lengthen one up to 500. Each chain stays within one clock domain, and two
of them are on ``hclk`` (chains 11 and 18). The SDC times every
``scan_in`` and ``scan_out`` pin against both ``clk`` and ``hclk``, with
400 ps outside the block in every mode (4% of the 10 ns shift period).
``test_mode`` takes the reset pins past their synchronizers, so the top
controls both resets directly in test. Both inputs are static in each mode,
and in functional use the top ties them low.

Every flop is on a chain except the unused spare flops and the four flops
of the two reset synchronizers, which ``test_mode`` bypasses. Release 1.3
is the exception: its ``TABLE`` flop is off the chains, and release 1.4
puts it on chain 18.

The scan flops have QN only, so a chain inverts once for each flop. The
chain description, ``merlin_nlu_scan_chains.txt``, is written from the
routed database and gives what pattern generation at the top needs. A line
``chain 18 scan_in[18] scan_out[18] hclk 315 1`` gives the index, the two
pins, the clock, the number of flops and the inversion from scan input to
scan output. The flop lines under it follow in shift order, the first one
nearest ``scan_in``. Each gives the position, the instance, the cell, the
inversion from the scan input to the flop's state and the inversion from
the state to the scan output. To load value v into a flop, the bit that
reaches it is v XOR its first inversion, and a flop holding v shows v XOR
its second inversion at the scan output. For example, release 1.4's
``TABLE`` flop is flop 74 of chain 18 with inversions 1 and 0.

Eight-lane derivative
---------------------

``merlin_nlu_x8`` is the same block at 8 lanes, built as a macro of its own
with its own module name, so its views and the chip model carry that name
and a library can hold it beside release 1.4. It streams 8 elements a cycle
and meets the specification's 8-lane throughput (287, 151 and 128 cycles a
row on the workload) with a GELU latency of exactly 11 cycles, one less than
release 1.4, so the chip's residual stream must be delayed by 11 cycles for
it. ``ID`` reads 0x4E4C_5508. Ports, registers, programming, stream and bus
budgets and the reset rules are those of the 4-lane block, apart from the
scan ports. The derivative is release 2.0. The figures below are those of
run 036, its release run, where a run is not named otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Width
     - 239.76 um
     - 036
   * - Height
     - 119.88 um
     - 036
   * - Column of four copies in R0
     - 239.76 by 479.52 um, channels aside
     - 036
   * - Middle third without M7
     - x from 79.92 to 159.84 um, about 1,250 tracks at 0.064 um
     - 033
   * - Lane band
     - 14.985 um, eight bands, lane 0 at the south
     - 033

The edges, layers and pin order are the 4-lane block's (Outline and pins
above), scaled to the new height. Lane i's data pins sit in band i on both
edges at a pitch of 0.576 um, with bit b of its output on the track of bit
b of its input, so the top still routes each lane straight across. The
stream control pins sit on the line between bands 3 and 4, at y = 59.94 um.
The south edge holds 156 pins, 16 more than release 1.4's.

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
12 and 24), with 320 to 450 flops a chain. Each ``scan_in[i]``
sits beside its ``scan_out[i]``, half of the pairs in each outer third of
the south edge. The 101 spare flops are stitched into the chains of their
clock, so every flop but the four reset synchronizer flops is on a chain,
and a metal-only change that uses a spare flop leaves the chain description
valid. The description, ``merlin_nlu_x8_scan_chains.txt``, has the format
given under Scan.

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
internal delay, and it must not reuse release 1.4's figure, which is 61 ps
shorter at SS. The latest pins are configuration copy registers of GELU
lane 4, near the middle of the height, and the earliest is the write clock
of buffer A's upper macro, which the memory clock rule sets ahead of its
launch registers. Sign-off's own figures over the registers are 277.2 ps of
latency and 49.0 ps of skew at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` earliest
     - ``clk`` skew
     - ``hclk`` insertion
     - ``hclk`` skew
   * - SS
     - 326.2 ps
     - 255.1 ps
     - 71.1 ps
     - 214.8 ps
     - 37.7 ps
   * - TT
     - 237.3 ps
     - 183.9 ps
     - 53.4 ps
     - 152.3 ps
     - 24.4 ps
   * - FF
     - 187.6 ps
     - 143.7 ps
     - 43.9 ps
     - 121.2 ps
     - 21.1 ps

The block's own hold slack at sign-off is +10.6 ps at FF, +19.0 ps at TT
and +20.5 ps at SS, in both modes. Its hold repair keeps 14 ps over the
flow's estimate, which is what the block itself needs (run 031), so the top's
flat timing, which can read a block's internal hold a few ps worse, has
those figures to spend.

The block's static drop from its M9 pins to the cells is 0.99% of the
supply at worst, 6.97 mV on ``VSS`` and 6.69 mV on ``VDD`` at 0.7 V, with
each memory at its model's power plus 2.5 mW. The drops of the two levels
add, so the top's grid may drop at most 2.01% to these pins if the 3% is
shared out that way. The figure is an estimate for
the same reason as the power.

The reset rules of section Resets hold unchanged. Each reset must be held
low for at least 8 cycles of its own clock with that clock running (8 ns
for ``rst_n``, 20 ns for ``hrst_n``). At power-up, after scan test and with
any reset of the bus master or interconnect, both resets must be low
together for at least 8 ``hclk`` cycles. ``test_mode`` takes both reset pins
past their synchronizers, as in the 4-lane block.

``make x8-views`` writes the derivative's views from its routed database
into ``build/x8/views``, one corner a session, with every file named
``merlin_nlu_x8`` in place of ``merlin_nlu``. ``make x8-check-liberty`` and
``make x8-check-views`` run the checks of section Hand-off views on them,
with the 32 scan pairs and the GDS's M7 over the middle third checked as
well, and ``make x8-netlist-benches`` runs the extra benches on the
synthesized and the layout netlists. Run 036 built and checked them on the
release layout, where every model port arc was within 1.51 ps of the
block's own timing at SS, TT and FF.

Speed grade at 1.1 GHz
----------------------

``merlin_nlu_x8_1100`` is release 2.0 with ``clk`` at 0.909 ns, so the chip
can run its matrix engines at 1.1 GHz. It drops into release 2.0's place
in the column of four: the outline (239.76 by 119.88 um), the pin file,
the 32 scan pairs, the power pins and the reset rules are release 2.0's,
and so are the function, the registers and the cycle counts (287, 151 and
128 cycles a row and a GELU latency of exactly 11), so the top keeps its
floorplan, its bus routing and its residual delay. Only the module name
differs, so a library can hold both macros. ``ID`` reads 0x4E4C_5508, as
in release 2.0. The figures below come from the grade's release candidate
(run 041), which make signoff rebuilt to the digit at the release commit
16f45d7 (run 044).

The pin file that ``make x8-1100-views`` writes equals release 2.0's apart
from the design name (``make x8-1100-check-pin-file``, 358 pins), and the
pin-band check passes 19 of 19 on a fresh read of the abstract, the pin
file and the GDS. The chain description has the format given under Scan,
with 32 chains of 315 to 450 flops (``hclk`` on chains 11 and 24).

The stream and bus budgets are unchanged in ns: 400 ps of input and 450
ps of output delay on the streams and 1.25 ns on AHB-Lite, against a
``clk`` of 0.909 ns. The crossings between ``clk`` and ``hclk`` and the
asynchronous inputs are bounded at 0.909 ns inside the block.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT on the workload
   * - Logic, clock tree and their leakage
     - 18.0 mW
   * - Eight memories, the model's own figure
     - 8.7 mW
   * - Eight memories, 2.5 mW each as the specification counts them
     - 20.0 mW
   * - Sign-off's ``power_mw``, the sum
     - 46.7 mW

The ``clk`` insertion counts every flop and memory clock pin, as for
release 2.0, and the top balances the grade's ``clk`` pin with these
figures, not release 2.0's. The latest pins are read address registers of
the exponential buffer, and the earliest is the write clock of buffer B's
upper macro.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` earliest
     - ``clk`` skew
     - ``hclk`` insertion
     - ``hclk`` skew
   * - SS
     - 308.3 ps
     - 239.1 ps
     - 69.2 ps
     - 208.6 ps
     - 35.3 ps
   * - TT
     - 227.5 ps
     - 172.2 ps
     - 55.2 ps
     - 147.7 ps
     - 23.4 ps
   * - FF
     - 182.9 ps
     - 135.3 ps
     - 47.6 ps
     - 118.3 ps
     - 21.6 ps

The block's own hold slack at sign-off is +11.0 ps at FF, +17.3 ps at TT
and +23.8 ps at SS, in both modes, with the derivative's repair margin of
14 ps. Hold does not depend on the period, so the top budgets it as for
release 2.0.

The block's static drop from its M9 pins to the cells is 1.25% on ``VDD``
(8.77 mV at 0.7 V) and 1.20% on ``VSS`` (8.41 mV), with each memory at its
model's power plus 2.5 mW, so the top's grid may drop at most 1.75% to
these pins if the 3% is shared out that way. The block draws about 67 mA
on each rail on the workload. Power and drop are estimates for the same
reason as release 2.0's.

``make x8-1100-views`` writes the grade's views into
``build/x8_1100/views`` with every file named ``merlin_nlu_x8_1100``, and
``make x8-1100-check-liberty`` and ``make x8-1100-check-views`` check them
as for release 2.0. On the release candidate every model port arc was
within 1.84 ps of the block's own timing at SS, TT and FF.

The grade is signed off as release 2.1 at commit 16f45d7. In run 044
``make signoff`` ended SIGNOFF PASS at every configuration, and the grade's
release bars passed. Its bench is the locked bench with a correction of two
clock-ratio assumptions that fail at 0.909 ns (runs 039 and 043, see the
release notes).
