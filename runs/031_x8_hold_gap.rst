Run 031: the derivative's hold margin measured against sign-off
===============================================================

The derivative's flow repairs hold to a margin of 20 ps
(``HOLD_SLACK_MARGIN``), once after the clock tree on placement estimates
and once after global routing on global-route estimates, at both of its
corners and with the layout constraints, which leave ``scan_en`` free.
Hold binds at the fast corner, which is the one measured here.
Sign-off times the final layout at FF from its own extraction, in the
functional and the shift mode. Run 026 found most buffered scan links
within 20 ps of hold slack without their buffers, so we measured how far
the flow's slack lies above sign-off's at each endpoint, to set the margin
from data rather than from the 4-lane runs.

Method
------

``make x8-hold-gap`` (``x8/hold.mk``, ``scripts/hold_gap.tcl``) ran on run
029's derivative layout, whose routed DEF equals run 030's:

::

    make x8-hold-gap HOLD_GAP_RESULTS=<run 029>/x8/flow/results/asap7/merlin_nlu_x8/base \
        HOLD_GAP_SPEF=<run 029>/signoff/merlin_nlu_x8/parasitics/FF.spef

.. list-table::
   :header-rows: 1

   * - View
     - Database
     - Parasitics
     - Constraints, corner
   * - Flow, global route
     - ``5_1_grt.odb``
     - global-route estimate
     - ``5_1_grt.sdc``, fast corner
   * - Flow, placement
     - ``5_1_grt.odb``
     - placement estimate
     - ``5_1_grt.sdc``, fast corner
   * - Sign-off, both modes
     - ``6_final.def``
     - sign-off's extraction (``FF.spef``)
     - ``func.sdc`` and ``shift.sdc``, FF
   * - Layout tool, both modes
     - ``6_final.odb``
     - sign-off's extraction (``FF.spef``)
     - ``func.sdc`` and ``shift.sdc``, FF

``5_1_grt.odb`` is the last database that the hold repair changed, and its
netlist is the final one: both views hold 91,734 cells with signal pins
and the same 27,528 hold endpoints. ``5_1_grt.sdc`` is the flow's own copy
of the layout constraints after the tree (the same file as ``4_cts.sdc``,
which the global-route step reads), with the 8 ps of hold
uncertainty and the 5% derates, so both views carry the same pessimism and
the gap is the margin that the repair needs on top of it. Sign-off's
extraction was present in run 029's sign-off folder, so the flow's
``6_final.spef`` was not used. The placement estimate is taken on the same
database, so it is not the netlist that the repair after the tree saw.

The sign-off view runs on OpenROAD's own timer from the DEF, because the
layout tool also times the full adders' arcs from one output to the other,
which sign-off's timer drops. The layout tool's reading of the same
extraction is kept beside it, to part the timer from the parasitics. Sign-off reads the kit's sequential
libraries without the condition on the clock gates' falling clock arc, and
so does this view, on copies in ``build/x8-holdgap/liberty``. With the
stock libraries OpenROAD times only 4,108 of the 27,528 endpoints in
shift, where ``scan_en`` is 1: every register path with a flop behind a
clock gate drops out. The view gives
the hold slack that sign-off recorded for run 029 at FF at every endpoint
of both modes, to within 0.001 ps, and the same worst endpoint::

    u_nlu.u_gamma_beta.u_sram_gamma.u_macro/waddr_in[6]   15.426   memory input   (func and shift)

Endpoints are classed by the endpoint first, then by the startpoint: an
output port, a path from an input port (``scan_in`` included), a memory
pin, a clock gate's enable, a scan input (scan link) and a data input
(register path). The gap is the flow's slack minus sign-off's, so a
positive gap is margin that the repair needs.

Gap by class
------------

Gap in ps at every endpoint, flow on the global-route estimate (nearest-rank
percentiles, the whole table in ``build/x8-holdgap/hold_gap.txt`` and each
endpoint in ``gaps.tsv`` beside it). The two modes time the same endpoints. In shift, ``scan_en``
at 1 turns seven register endpoints and three clock-gate enables into
input-port paths, and every other figure is the same.

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Endpoints
     - Min
     - Median
     - 95th
     - 99th
     - Max
   * - Scan links
     - func
     - 13,216
     - -13.7
     - 0.7
     - 3.4
     - 5.6
     - 13.4
   * - Scan links
     - shift
     - 13,216
     - -13.7
     - 0.6
     - 3.4
     - 5.5
     - 13.4
   * - Register paths
     - func
     - 12,262
     - -19.7
     - 0.4
     - 7.9
     - 13.0
     - 29.7
   * - Register paths
     - shift
     - 12,255
     - -19.7
     - 0.4
     - 7.9
     - 13.0
     - 29.7
   * - Memory inputs
     - both
     - 1,152
     - -10.1
     - 2.1
     - 7.3
     - 10.1
     - 14.6
   * - Input ports
     - func
     - 488
     - -12.6
     - 0.6
     - 15.5
     - 19.3
     - 22.0
   * - Input ports
     - shift
     - 498
     - -12.3
     - 0.9
     - 15.4
     - 19.2
     - 22.0
   * - Output ports
     - both
     - 133
     - -17.8
     - -13.4
     - 1.5
     - 3.3
     - 11.1
   * - Clock gate enables
     - func
     - 277
     - -7.8
     - 3.9
     - 12.6
     - 17.3
     - 18.4
   * - Clock gate enables
     - shift
     - 274
     - -7.8
     - 3.8
     - 12.6
     - 17.3
     - 18.4

A large gap matters only where the flow's slack is small, because an
endpoint with 60 ps in the flow and a gap of 29.7 ps still passes. The
endpoints that a margin can decide are those that the flow reads under
40 ps, twice the present margin. Their gap is the same in both modes:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under 40 ps
     - Median
     - 95th
     - 99th
     - Max
     - Max where the repair added buffers
   * - Scan links
     - 11,838
     - 0.6
     - 2.8
     - 4.9
     - 13.4
     - 10.0
   * - Register paths
     - 3,678
     - 0.1
     - 4.1
     - 6.2
     - 11.3
     - 10.5
   * - Memory inputs
     - 1,057
     - 2.0
     - 6.7
     - 8.4
     - 12.8
     - 11.7
   * - Input ports
     - 294
     - -1.1 (func), -0.7 (shift)
     - 3.6, 3.7
     - 6.9, 7.6
     - 8.4
     - 8.4
   * - All
     - 16,867
     - 0.6
     - 3.6
     - 6.1
     - 13.4
     - 11.7

No output port or clock gate enable is under 40 ps in the flow. The
largest gaps are on long links with no buffer, such as
``stage_sum[0]`` of the square tree into lane 3's ``mult_copy[9]`` (30.1
ps in the flow, 16.7 ps at sign-off, two clock leaves). Of the 16,867
endpoints, 13 have a gap over 10 ps, 4 over 11 ps, 2 over 12 ps, 1 over
13 ps and none over 14 ps. Four endpoints end under 20 ps in the flow as
well (14.4 ps at worst, ``product_8[49]`` of GELU lane 2), where the
repair reported that it could not reach the margin.

The gap is almost all parasitics. On the same extraction the layout
tool's slack is at most 1.0 ps above sign-off's (memory inputs) and up to
36.7 ps below it on paths through full adders. On the placement estimate,
which the repair after the tree uses, the gap under 40 ps reaches 16.8 ps
(register paths), 16.7 ps (input ports), 11.1 ps (memory inputs) and 10.6
ps (scan links), and 42.3 ps over all endpoints. The repair after global
routing comes later and sets what sign-off sees.

Scan links and clock leaves
---------------------------

The clock arrival difference is the capture flop's late arrival minus the
launch flop's late arrival, so that the derates' spread stays out. Hold
buffers are those in a row directly in front of the scan input. Both modes
give the same figures.

.. list-table::
   :header-rows: 1

   * - Flops of a link
     - Links
     - Buffered
     - Buffers
     - Arrival difference, median, 95th, max (ps)
     - Gap, 99th, max (ps)
   * - On one clock leaf
     - 11,291
     - 1,418
     - 1,418
     - 0.0, 0.5, 3.5
     - 4.7, 12.1
   * - On two clock leaves
     - 1,925
     - 1,375
     - 1,830
     - 0.0, 10.3, 19.7
     - 8.1, 13.4

A link between two leaves is five times as likely to need a buffer as one
within a leaf, and those 1,925 links carry more than half of the scan
buffers. The leaves rarely differ much in arrival, so their buffers most
likely come from the derates on the part of the tree that the two flops
do not share, which the reconvergence credit does not return. Where the capture leaf
arrives later (968 links) they hold 1,203 buffers, and where it does not
(957 links) 627. The chains cross between leaves 1,925 times over 799
leaves, more than twice a leaf, since each chain keeps the flops that it
got at stitching and is ordered leaf by leaf within them, and a leaf's
flops can lie in several chains. Chain order is the
better cure for these links: a leaf's flops kept in one chain would bring
the crossings toward one per leaf, and the leaves of a chain taken in
order of falling clock arrival would give every crossing a capture clock
no later than its launch. Within a leaf the clock adds nothing, so the
1,418 single buffers there were bought by the margin and the 8 ps
uncertainty rather than by the tree.

Recommended margin
------------------

One endpoint under zero fails sign-off, so the margin must cover the
largest gap among the endpoints that the repair can leave at the margin,
not a percentile. A margin at the 99th percentile (about 6 ps) could
leave some 170 of the 16,867 endpoints short by up to 7 ps. We take the
maximum under 40 ps, rounded up to a whole ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Largest gap under 40 ps
     - Margin needed
   * - Scan links
     - 13.4
     - 14
   * - Memory inputs
     - 12.8
     - 13
   * - Register paths
     - 11.3
     - 12
   * - Input ports
     - 8.4
     - 9

The classes differ by 5 ps at most, and the largest class, the scan
links, needs the most, so one margin of 14 ps serves them all and a
per-class margin would save only on the register, memory and port
endpoints. This is the block's own need at FF. The plan's 20 ps margin
also carries an allowance for the top's flat timing, which can read a
block's internal hold a few ps worse, and the SS input-port paths. Neither
is measured here. With the measured 13.4 ps, 20 ps leaves 6.6 ps for the
top, so the margin should come down to 14 ps plus whatever the top's flat
timing is shown to need, and not below 14 ps.

``repair_timing -hold_margin`` takes one number, and the flow passes
``HOLD_SLACK_MARGIN`` to both repairs, the one in our clock tree script
and the stock one after global routing. OpenROAD has no per-endpoint hold
margin. A per-pin ``set_clock_uncertainty -hold`` on capture clock pins
could raise the margin for one class through the layout constraints, but
it applies to every data input of that register, so it cannot part a
flop's scan input from its data input, and ``constraints/`` is read by
release 1.2's build. The simplest sound change is therefore one value of
``HOLD_SLACK_MARGIN`` in the derivative's own settings, and chain order
for the scan links between leaves. We changed no flow file.

Bad inputs
----------

Each step fails with a named reason instead of writing a table of zeros:

::

    HOLD GAP FAIL: GAP_SPEF: no such file or an empty one: .../base/missing.spef
    HOLD GAP FAIL: .../merlin_nlu/base/6_final.spef is an extraction of 'merlin_nlu', not of merlin_nlu_x8
    HOLD GAP FAIL: the endpoints differ: func 35 without a flow slack and 0 untimed, shift 35 without a
        flow slack and 0 untimed, such as func u_nlu.g_lane[5].u_gelu_lane.product_high_7[36]$_DFF_P_/SI, ...
    HOLD GAP FAIL: the endpoints differ: shift 0 without a flow slack and 23420 untimed
    HOLD GAP FAIL: the tables are of different netlists, with 90865, 90865, 91734, 91734, 91734, 91734 cells

The first is ``make x8-hold-gap`` with a missing SPEF, and the second the
4-lane block's extraction given with the derivative's layout. The third is
the compare step on a flow table with 35 endpoints taken out, and the
fourth a shift table timed on the stock sequential libraries, where the
clock stops at the gates. The last has the clock tree database
(``4_cts.odb``, 869 cells short of the final netlist) as the flow view on
placement estimates, with the same endpoints but another netlist. On that
database the global-route estimate itself fails, since it holds no routes.

What was not measured
---------------------

Only the fast corner was measured. The slow corner, at which the repair
also works and sign-off reads +32.6 ps of hold (run 030), and the top's
flat timing, which the plan's margin also covers, were not. The placement-estimate figures are on the final
netlist, not on the database that the repair after the tree saw. How many
hold buffers a 14 ps margin saves needs a rebuild of the derivative with
it, followed by a sign-off run to confirm that the worst hold slack stays
at or above 0, and neither was run here. The gap is measured on one
layout, and a new layout with fewer buffers moves its routes, so the
first rebuild with a lower margin must be checked by sign-off.
