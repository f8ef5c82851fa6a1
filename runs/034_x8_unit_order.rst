Run 034: the derivative's unit order and a global route without overflow
========================================================================

Run 029's derivative ended global routing with 21 gcell edges one track
over their adjusted capacity, all on M6 and all at the pin edges of the
west-facing memories: row buffer A at x 35.3 um and gamma and beta at x
187.0 um (68 edges after the first route, 21 after repair). Detailed
routing converged to 0 violations, but it started against the flow's own
rule. This run found the cause, changed the plan (specification, section
Units where the memories cross the bands, commit cd19ceb) and laid it out
in nine steps, each judged at global routing with ``make x8-grt`` on the
frozen RTL and outline. Steps 6 and 8 ran side by side in a copy of the
checkout. Every step took about five minutes to global routing.

Cause
-----

We listed the nets in every overflowing gcell and classed the nets that
cross a memory group (all pins inside the group's height, pins on both
sides of it) by the unit of their driver. In run 029 the row buffers were
crossed by 254 nets in the south pair and 239 in the north, about 390 of
them inside GELU lanes, and the east group by 164 and 128, about 190 of
them inside exponential lanes. In bands 1, 2, 5 and 6 a lane's region ran
over the whole width, and west of the row buffers it had too few rows for
a GELU lane, so the placer spread each of these lanes over both sides of
the group. Every such wire went over the macros on M6 and met the
memories' own pin wires at the pin edge.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Edges over capacity, first route / after repair
     - Where
     - Wire (um)
   * - run 029
     - lanes over the whole width of their bands
     - 68 / 21
     - M6 at the pin edges of buffer A, gamma and beta
     - 729,876
   * - 1
     - in bands 1, 2, 5 and 6 the GELU, exponential and norm lanes between
       the groups, the probability lane east of the exponential buffer
     - 13 / 3
     - the row buffers only
     - 740,806
   * - 2
     - a 4.32 um column for each row buffer's 208 registers beside its pin
       edge
     - 3 / 3
     - over buffer B's pin edge; once at mid-height, x 70.7 um
     - 748,360
   * - 3
     - cells that also feed a register outside the lanes left free of the
       lane regions (1,036 cells); mid-height channel 8.64 um
     - 4 / 4
     - mid-height, x 82 to 88 um, the scalar unit's multiplier
     - 697,368
   * - 4
     - bands 3 and 4 cut back over a quarter to five eighths of the width
     - 4 / 4
     - inside GELU lanes 3 and 4, squeezed by the cut
     - 687,412
   * - 5
     - the cut over half to three quarters of the width instead
     - 2 / 2
     - mid-height, x 98 um, and lane 3 at x 146 um
     - 707,336
   * - 6
     - no cut; mid-height channel 10.8 um
     - 4 / 1
     - mid-height, x 81.5 um
     - 689,259
   * - 7
     - step 6, and the placer aims at 90% of the routing capacity
     - 1 / 1
     - mid-height, x 98 um
     - 708,820
   * - 8
     - step 7 with the 8.64 um channel
     - 2 / 2
     - mid-height, x 50 and 77 um
     - 721,462
   * - 9
     - step 7, and the scalar unit's 4,322 logic cells keep a free site on
       each side
     - 0 / 0
     - none
     - 696,725

Step 1 removed the crossings of the lanes. Step 2 answered the three edges
that were left at the row buffers, where buffer B's write registers had
gone west of the group, near the input port that feeds them, so every
write wire crossed the group and came down at B's pin edge. Step 3 found
the logic that synthesis shares between a GELU lane and the row
statistics, which the lane's region had pulled east while half its loads
stayed west. Freeing it took 51,000 um of wire out. The rest was the
scalar unit's multiplier in the channel at mid-height: cutting the
neighbouring lanes back moved the congestion into them (step 4), and only
a taller channel with some room around the adders took it away. The
placer's routing estimate at the end of step 9 still read its worst 1% of
bins at 1.6 times the target, but global routing found room for every net
in two rounds.

Global routing of step 9::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              576752        121716           21.10%             0 /  0 /  0
    M3              919498        231139           25.14%             0 /  0 /  0
    M4              688737        239176           34.73%             0 /  0 /  0
    M5              706157        131183           18.58%             0 /  0 /  0
    M6              426638        146232           34.28%             0 /  0 /  0
    M7              309411         56685           18.32%             0 /  0 /  0
    Total          3627193        926131           25.53%             0 /  0 /  0

The nets crossing the groups fell from 254, 239, 164 and 128 to 110, 109,
28 and 31. What crosses the row buffers now is mostly the input port's
data on its way to buffer B and the GELU lanes, and buffer A's read data on
its way to the lanes, which the data flow needs. M6 carries 34.3% of its
capacity against 40.2%.

``doc/x8_congestion.png`` (``make x8-congestion-picture``, then the two
pictures stacked with ``convert -append``) shows run 029's global route
above, with a red ring at each of the 21 gcell edges over capacity, and
step 9's below, with none. The lighter bands are the lane regions; in the
lower picture they leave the west spans of the crossed bands and the
groups free, and the register columns stand beside the row buffers.

``make x8-grt-check`` (``tools/x8.mk``) now reads the router's final
congestion table and its incremental routes, and ``make x8-route`` starts
detailed routing only once it passes. On run 029's log it fails with
``gcell edges over capacity on M6 Total``.

Step 9 to GDS
-------------

With the hold margin still at 20 ps, step 9 went on to GDS (0 routing
violations) and through ``signoff run --only slack,electrical`` and our
clock report. These are the figures of the unit order alone; run 035 then
changed the hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Step 9
   * - Setup WNS at SS, func
     - +26.0 ps
     - +22.6 ps
   * - Hold WNS at FF
     - +15.4 ps
     - +14.9 ps
   * - ``clk`` insertion and skew at SS, every clock pin
     - 317.9 and 72.1 ps
     - 324.2 and 69.3 ps
   * - ``hclk`` insertion and skew at SS
     - 218.0 and 33.8 ps
     - 206.6 and 31.0 ps
   * - Hold buffers (scan links)
     - 5,955 (3,017)
     - 6,621 (3,001)

The memory inputs took 1,478 hold buffers against 900: their registers now
stand in the columns, 6.5 to 11 um from the pins, behind the pin channel.
The floorplan check passed 34 of 34 on step 9's placement.

Not run
-------

The whole sign-off and our other checks ran on run 035's layout, not on
step 9's. Steps 6 and 8 ran in a copy of the checkout whose only
differences were the settings in the table. The congestion picture of run
029 was drawn from its kept build.
