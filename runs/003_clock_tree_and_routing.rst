Run 003: clock tree, routing and GDS
====================================

This run took the placement of run 002 through the clock tree, global and
detailed routing, filler cells and the GDS merge. The flow runs at two
corners now (slow and fast Liberty, the memory's typical view in both), with
a hold margin of 10 ps.

Clock tree
----------

``flow/cts.tcl`` holds the plan. The memory clock pins are taken off
``clk`` and ``hclk`` before the tree is built. Clock wires are estimated on
M5, and the tree uses BUFx24 at the root and BUFx12f to BUFx4f below, with the
builder's skew bound at 50 ps. After the tree, ``flow/cts_repair.tcl`` gives
each of the 16 memory clock pins its own copy of the nearest register leaf
driver, fed from that driver's input net, so that the pin sees the arrival of
a register leaf. The nearest leaf stood 6 to 37 um from a ``clk`` pin (a
Manhattan distance from the leaf driver) and 50 to 64 um from the ``hclk``
write clocks of gamma and beta, whose registers sit further south. The constraints are then read again, so port
budgets count from the mean arrival at the registers, and timing is repaired.

The builder reported::

    [INFO CTS-0901]  Latency 239.1 - 261.5 ps, skew 22.5 ps, largest slew at a register 37.1 ps, wire 17571 um
    [INFO CTS-0901]  Latency 167.9 - 172.8 ps, skew 4.9 ps, largest slew at a register 26.3 ps, wire 1239 um

Repair after the tree met setup (+17 ps) and put in 5,568 hold buffers.
Before repair the worst hold slack was -67 ps at the fast corner, on the scan
links (``SI``), where a flop's output drives the next flop of the chain
directly and the two flops may hang on different leaves.

Routing
-------

Global routing ended with one gcell edge one track over its adjusted
capacity, with free tracks left, and 22% of the routing resources used. The
congestion map was warmest over the middle third, where M7 is blocked, and
nowhere above 100%. Repair there added 1,060 hold buffers.

The first detailed route stopped with 1,477 violations and unrouted nets.
Nearly all of them lay on the pin edges of the four unmirrored memories (row
buffer A and gamma and beta, whose pins face west)::

    Violations left: 691 Metal Spacing on M4, 311 Short on M4, 203 Lef58EolKeepOut on M4, 104 Lef58EolKeepOut on M5, ...
      29 at ( 27.64 83.76 ) - ( 27.75 84.96 ): more nets than tracks
      27 at ( 152.05 8.69 ) - ( 152.16 10.16 ): pins or wires hemmed in by obstructions or supply wires

The memory pins are 24 nm wide on M4, 0.144 um apart, at the macro's edge. An
origin on the 0.432 um site grid puts an unmirrored macro's pins right on an
M5 track, so the router landed a via on each pin from that one track and
shorted neighbours. The mirrored memories have their pins between M5 tracks
and routed clean. The fix moves the unmirrored memories east by half an M5
pitch (0.024 um) in ``flow/macros.tcl``. The second detailed route converged
to 0 violations in 17 s on 8 threads.

Results
-------

Figures from the final database with its extracted SPEF, read once for each
corner. Clock arrivals count every register clock pin and the 16 memory clock
pins, clock gates aside.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Overflow
     - DRC
   * - clock tree (placement wires)
     - +17.4
     - +10.0
     -
     -
   * - global route
     - +13.8
     - +10.4
     - 1 edge, 1 track
     -
   * - detailed route, first try
     -
     -
     -
     - 1,477, unrouted nets
   * - final
     - +18.9
     - +8.5
     -
     - 0

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers (ps)
     - Memory clock pins (ps)
     - Skew over all (ps)
   * - ``clk``, slow
     - 240 to 272
     - 261 to 289
     - 49
   * - ``clk``, fast
     - 133 to 161
     - 152 to 168
     - 35
   * - ``hclk``, slow
     - 169 to 178
     - 184 to 190
     - 22

The final layout holds 57,317 cells besides fillers and taps (8,500 flops,
169 clock gates, 702 clock buffers, 7,703 repair buffers and 1,385 repair
inverters), 8,350 um2 of standard cells and 2,247 um2 of memories, 57% of the
core with taps. The flow's own estimate of power at SS is 152 mW, with default
activity. Its drop analysis read 19.6% on VDD and 20.6% on VSS at that power,
with the flow's own choice of feed points, which is far from the sign-off
setting, so run 004 has the figure that counts.

Open points
-----------

The scan links cost most of the 6,600 hold buffers. Stitching the chains
again after the tree, leaf by leaf, would remove most of them. The memory
clock pins arrive 10 to 30 ps after the register mean, which is within the
skew limit.
