Run 025: placement of the eight-lane derivative
===============================================

The derivative is laid out by ``flow/x8/config.mk``, which takes the 4-lane
block's pin, memory, power grid, scan swap, clock tree and repair scripts as
they are and adds its own outline, lane bands and spare cells
(``make x8-place``). The scan flops, clock gates, 5% OCV and the clock
uncertainty are in, and the clocks are ideal. Slack figures are for ``clk``
at SS. "Before repair" is the first row of the placement stage's setup
repair, and "placed" its last, both as the flow's log gives them. The
outline is provisional until the derivative's RTL freeze (run 024).

.. list-table::
   :header-rows: 1

   * - Step
     - Netlist and outline
     - WNS before repair (ps)
     - WNS placed (ps)
     - TNS placed (ns)
     - Lane cells in their own band
   * - 1, no lane regions
     - 040e689, 237.60 by 118.80 um
     - -42.0
     - +18.5
     - 0
     - 5 to 43%
   * - 2, a region over each whole band
     - 040e689, 237.60 by 118.80 um
     - stopped in global placement
     -
     -
     -
   * - 3, lane regions with channels
     - 040e689, 237.60 by 118.80 um
     - -140.8
     - +17.9
     - 0
     - 99.5 to 99.9%
   * - 4, lane regions with channels
     - 5775412, 239.76 by 119.88 um
     - -107.5
     - +17.4
     - 0
     - 99.8 to 99.9%
   * - 5, spare clusters in the channels
     - 5775412, 239.76 by 119.88 um
     - -111.8
     - +17.0
     - 0
     - 99.8 to 99.9%

Lane bands
----------

In the first placement nothing tied a lane to its band. We mapped the cells
to lanes by name for the registers and by logic cone for the unnamed cells
(a cell belongs to lane i when every register that its cone reaches, forward
and backward, is one of lane i's). Each lane had about 7,800 cells, and
only lanes 0 and 7, at the edges, kept about 40% of them in their own band.
The middle lanes lay on top of each other around mid-height, where the
scalar unit and the row statistics pull their broadcast nets, with 5 to 15%
in their own band. The GELU lanes of lanes 0 to 5 had at most 5% of
their registers in their own band.

We tied every lane to its band (``flow/x8/lanes.tcl``). The first try gave
each lane a region over its whole band, and global placement stopped,
because a region's rows are closed to every cell outside it and no row was
left for the ports, the scalar unit, the row statistics, the clock tree and
the repair buffers. The regions now stop short of the band edges: each
channel between two bands is 4.32 um high, 6.48 um at mid-height for the
scalar unit and the row statistics, and 2.16 um at the core's north and
south edges. The regions cover 68% of the core. Each holds the instances
named after its lane and the unnamed cells whose cones reach that lane's
registers alone, about 8,700 instances a lane. The 367 cells common to
several lanes are left free.

With the regions, 99.8% or more of every lane's cells lie in its band, and
the mean height of each lane is within 0.6 um of its band's centre. WNS
before repair fell from -42 to -141 ps, the price of the broadcast nets
that now reach all eight bands, and repair recovered it in full. The GELU
products, the norm lanes' weighted sums and the scalar unit's result
register led the failing endpoints before repair.

Densities after step 5 by strip, in percent of the rows:

.. list-table::
   :header-rows: 1

   * - Strip
     - West third
     - Middle third
     - East third
   * - Lane regions (eight)
     - 49 to 56
     - 52 to 60
     - 54 to 61
   * - Channels between bands (seven)
     - 46 to 56
     - 41 to 58
     - 36 to 48
   * - Channels at the core's edges
     - 36 and 40
     - 14 and 34
     - 32 and 37

Placement utilization is 54.2%, with the scan flops, repair buffers and
861 spare cells.

Timing at placement
-------------------

Placed WNS is +17 to +19 ps in every step, so no path needs an RTL change
at placement. Our own timing of the step 5 database (slow corner,
placement parasitics) reads::

    before repair (3_4_place_resized): WNS -117.9 ps, TNS -13.4 ns, 499 failing endpoints
    after repair (3_place):            WNS  +17.3 ps, TNS 0, 0 failing endpoints

The failing endpoints before repair, by register:

.. list-table::
   :header-rows: 1

   * - Registers
     - Endpoints
   * - ``g_lane[*].u_gelu_lane.product_low_7``, ``product_high_7``
     - 174
   * - ``u_scalar.result``, ``multiply_low``, ``multiply_high``
     - 69
   * - ``g_lane[*].u_gelu_lane.scaled_high_5``, ``scaled_low_5``, ``scaled_6``
     - 54
   * - ``g_lane[*].u_norm_lane.weighted_5``, ``product_low_2``, ``product_high_2``
     - 57
   * - ``g_lane[*].u_exp_lane.curve_5``, ``scaled_low_2``
     - 40
   * - ``u_row_stats`` square and max trees
     - 33
   * - others
     - 72

After repair the worst endpoints are a GELU lane's scaled product (+17.3
ps), a norm lane's weighted sum (+17.4 ps) and an exponential lane's
underflow flag (+17.6 ps). Repair resized 16,132 cells, most of them to
another threshold voltage, and the SLVT share at placement is 9.4%. Hold at
placement is left to the clock tree step (-12 ps, on scan inputs).

Scan and spares
---------------

The spare cells are placed before the chains are stitched: 76 clusters (an
8 by 8 grid whose rows follow the lane bands, and 12 more in the tiles with
most lane cells), 861 cells with 101 spare flops. Up to step 4 each cluster
was put at the centre of its tile, inside a lane region, and legalization
pushed its cells into the nearest channel. From step 5 the clusters stand
in the channel at the south edge of their band, across the band line, and
legalization keeps them within 1.8 um of it. The flops are stitched into
the chains of their clock with the rest: 32 chains, 30 on ``clk`` with
12,595 flops (at most 421 a chain) and 2 on ``hclk`` with 653 flops. Only
the four reset synchronizer flops stay off the chains.

Checks at placement
-------------------

``make x8-check-floorplan`` passed 34 of 34 items on steps 4 and 5, with the
derivative's outline, its spare flops required on the chains and every
instance named after a lane required inside its band::

    PASS  utilization: 52.1% at the floorplan (12328 um2 of cells with scan flops and 2247 um2 of memories over 27970 um2 of core)
    PASS  lane cells: 8097 instances named after lanes 0 to 7 (1013, 1012, 1012, 1012, 1012, 1012, 1012, 1012), 0 outside their band
    PASS  scan chains: 32 chains, 13248 of 13248 scan flops and 101 of 101 spare flops, longest 421 (limit 450); clk: 30 chains, hclk: 2 chains
    PASS  middle third M7: 0 of 980 M7 shapes over x 79.92 to 159.84 um; routing blockage present

The same script with its default options still passes 33 of 33 on the
4-lane layout, with a report identical to the one before the options were
added.

The early sign-off run on the placed DEF (``make x8-early``) passed its
five checks on steps 4 and 5::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    2 of 2 items passed, 15 s
    PASS  exceptions   3 of 3 items passed, 300 s
    PASS  constrained  19 of 19 items passed, 300 s
    PASS  sdc          23 of 23 items passed, 300 s
    figures: timed_endpoints=55082 exceptions=11 excepted_endpoints=7302 max_delays_ns=1
    SIGNOFF PARTIAL merlin_nlu_x8 (not signed off)

The equivalence check (``make x8-equivalence``) proved the placed netlist
equal to the derivative's RTL with ``scan_en`` at 0, on steps 3, 4 and 5.

Power grid
----------

The grid is the 4-lane block's (``flow/pdn.tcl``). The plan derives the
middle third's M6 straps again for about 19 mW of logic and clock tree: at
10 mA over about 80 um, a drop of 12.6 mV needs about 95 minimum tracks'
worth per net, and the 4-lane straps give each net about 125 at the new
height, so neither the M6 nor the M5 straps were changed. The static drop
at the 8-lane workload is in run 026.

Not checked
-----------

Step 1's database was overwritten by step 3, so its SLVT share and worst
paths were not kept, and the same holds for step 4 after step 5. The placement seed was not varied.
