Run 002: setup repair at placement
==================================

The flow of commit a1f9ad7 repaired only design rules at placement, and left
timing to the clock tree step. After detailed placement, with ideal clocks and
the scan flops, clock gates, OCV and uncertainty in, ``clk`` missed by 70 ps
at SS. The worst endpoints were all inside the lane multipliers::

    Startpoint: g_lane[0].u_exp_lane.fraction_4[5]$_DFF_P_
    Endpoint: g_lane[0].u_exp_lane.curve_5[18]$_DFF_P_
         5   16.1  192.9  168.0  168.0 v g_lane[0].u_exp_lane.fraction_4[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                 -69.9   slack (VIOLATED)

Of the 80 failing endpoints, 40 were in the GELU lanes (``x_4`` to
``scaled_high_5``), 19 in the exponential lanes (``fraction_4`` to
``curve_5``), 14 in the norm lanes, 4 in the row statistics square tree and 3
in the probability lanes.

Cause
-----

The scan swap keeps the size of the flop it replaces, and SDFHx1 drives as
DFFHQNx1 does, so the swap itself cost little. The flops that start these
paths drive five loads through 16 fF, which gives 193 ps of slew and 168 ps
from clock to output. Nothing could size them, because the platform's list of
barred cells (``SDF*``) also covers the scan flops that are already placed.
The rest of each path is a chain of full adders that synthesis sized for an
ideal wire.

Fix
---

The placement stage now ends with its own repair (``flow/place_repair.tcl``):
``repair_design``, ``repair_timing -setup``, then ``detailed_placement`` and
``optimize_mirroring``. The barred list names ``SDFL*`` instead of ``SDF*``,
so SDFH flops can be sized, and no step adds flops of its own. The list also
bars the clock inverters (``CKINVDC*``), which repair had put into the
``scan_en`` tree, where the floorplan check does not follow them.

The first try of the hook set no barred cells, because the detailed placement
step reads none, and repair then used the fractional sizes (``*xp*``) that the
platform bars. The hook now sets the flow's list before it repairs.

Results
-------

Both rows are at SS with ideal clocks. The stock report of the stage is
written before the hook runs, so the figures after repair come from the log of
``3_5_place_dp``. The placement seeds differ between the two runs, so the
"before" figure of the second run is given too.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ps)
     - TNS before repair (ns)
     - WNS after repair (ps)
     - TNS after repair (ns)
     - SLVT share
     - Floorplan check
   * - a1f9ad7
     - -69.9
     - -1.89
     - no repair
     - no repair
     - 9.5%
     - 32 of 32
   * - this run
     - -61.0
     - -1.18
     - +20.1
     - 0
     - 9.9%
     - 32 of 32

Repair resized 31,782 cells, 27,707 of them to another threshold voltage, put
in 330 buffers and took out 447, which added 0.2% of cell area (utilization
53.5% after repair). Setup at placement now meets with about 20 ps in
hand, against the target of -50 ps, so no RTL change is needed for it.
