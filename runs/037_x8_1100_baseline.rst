Run 037: release 2.0 at 0.909 ns
================================

The 1.1 GHz grade takes release 2.0's RTL, outline and cycle counts and
asks for 91 ps more from every ``clk`` stage. Before changing anything we
timed release 2.0's routed layout as it stands against the grade's
constraints, to see which units own the 91 ps and how each group can close.
We also compared the grade's first synthesis with release 2.0's.

Method
------

``make -f Makefile -f x8_1100/baseline.mk x8-1100-baseline`` runs
``scripts/slack_groups.tcl`` on OpenROAD for three views and groups the
result with ``scripts/slack_groups.py``, in 7 minutes on four threads. We
pointed it at run 036's build:

::

    make -f Makefile -f x8_1100/baseline.mk x8-1100-baseline \
        X8_1100_BASELINE_NETLIST=<run 036>/x8/flow/results/asap7/merlin_nlu_x8/base/6_final.v \
        X8_1100_BASELINE_SPEF=<run 036>/signoff/merlin_nlu_x8/parasitics/SS.spef

.. list-table::
   :header-rows: 1

   * - Input
     - md5
   * - ``6_final.v``, release 2.0's routed netlist (run 036)
     - ``b289ab7fd747540c5398a04b0f51b57d``
   * - ``SS.spef``, sign-off's own SS extraction of that layout (run 036)
     - ``d9d502e573b96852587ca1e18e672982``
   * - ``constraints/x8_1100/func.sdc``
     - ``c7cc1d0be0b83f4aa52a291a389c095a``
   * - ``constraints/x8_1100/common.sdc``
     - ``050a6c5a86ca94e9d9849eb5a013e8e7``
   * - ``constraints/x8_1100/shift.sdc``
     - ``19ab89a90a129b199fd1d223882e52a2``
   * - ``constraints/func.sdc``
     - ``36c6675ab17d9e6aec85eedc17771741``

Each view reads the kit's SS libraries in all three flavours, the memory's
typical view, the netlist and the SPEF, then the constraints with
propagated clocks, the 5% derates and 30 ps of setup uncertainty from the
SDC. The sequential libraries are copies without the condition on the
clock gates' falling clock arc, as sign-off reads them. The script refuses
a missing or empty SPEF, a SPEF of another design, and a driver with loads
but no parasitics. The only unannotated drivers are 839 outputs without a
load (unused full-adder outputs, the spare gates and the unused input
``ahb_htrans[0]``). It writes every setup endpoint under the limit with its
worst path, its startpoint, path group, clocks, logic depth (cells after
the startpoint, buffers included) and data path delay (from the
startpoint's output to the endpoint, derated).

.. list-table::
   :header-rows: 1

   * - View
     - Constraints
     - Limit
     - Timed endpoints
     - Worst slack
     - Under the limit
   * - ``func_909``
     - ``constraints/x8_1100/func.sdc``
     - 0 ps
     - 27,544
     - -69.86 ps
     - 1,330
   * - ``shift_909``
     - ``constraints/x8_1100/shift.sdc``
     - 0 ps
     - 27,542
     - +68.12 ps
     - 0
   * - ``func_1000``
     - ``constraints/func.sdc``
     - 91 ps
     - 27,544
     - +21.14 ps
     - 1,330

The 1.0 ns view is the cross-check. It gives +21.14 ps, and sign-off
recorded +21.1 ps (``setup_slack_func_SS_ns`` 0.021142) for run 036 with the
same worst endpoint, ``u_nlu.g_lane[4].u_gelu_lane.scaled_low_5[24]``. The
make target fails when this view is more than 3 ps from 21.1 ps. The 1.0 ns
view at 91 ps and the 0.909 ns view at 0 ps pick the same 1,330 endpoints
with the same slacks less 91 ps, so no port budget or crossing bound moves
an endpoint across the line. Shift mode has no endpoint under 0 ps, as
expected, and its worst path is a ``scan_in`` path under the 909 ps
crossing bound.

We checked that bad inputs stop the run rather than give an empty table.
With ``X8_1100_BASELINE_SPEF`` pointing at a file that does not exist, make
stops before any timing (``test -s ... missing.spef``, exit 2). The script
alone stops on it with ``SLACK GROUPS FAIL: SLACK_SPEF: no such file or an
empty one``, and on a SPEF whose ``*DESIGN`` is ``merlin_nlu`` with ``...
is an extraction of 'merlin_nlu', not of merlin_nlu_x8``. A cross-check
against 30 ps exits 1.

Release 2.0 at 0.909 ns
-----------------------

Every one of the 1,330 endpoints is a ``clk`` register path. WNS is
-69.9 ps and TNS -43,733 ps, which agrees with the plan's expectation of
about -70 ps. Nothing else fails: no port output, memory pin, clock-gate
enable or crossing. Output ports, memory macro pins, clock-gate enables
and ``clk``/``hclk`` crossings have no endpoint under 0 ps.

By unit (the endpoint's unit, lanes summed over all eight):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - ``g_lane[*].u_gelu_lane``
     - 577
     - -69.9
     - -19,755
   * - ``g_lane[*].u_norm_lane``
     - 314
     - -63.5
     - -9,708
   * - ``g_lane[*].u_exp_lane``
     - 171
     - -62.9
     - -5,723
   * - ``u_row_stats`` (squarers)
     - 41
     - -59.4
     - -1,260
   * - ``g_lane[*].u_prob_lane``
     - 100
     - -59.3
     - -2,963
   * - ``u_row_stats.u_max_tree``
     - 14
     - -55.1
     - -767
   * - ``u_scalar``
     - 93
     - -54.5
     - -3,080
   * - ``u_exp_sum``
     - 5
     - -40.1
     - -129
   * - ``u_row_stats.u_square_tree``
     - 10
     - -39.5
     - -239
   * - ``u_row_stats.u_sum_tree``
     - 4
     - -31.0
     - -85
   * - ``u_in_port``
     - 1
     - -23.8
     - -24

The row buffers, exponential buffer, gamma and beta, sequencer, output
port, AHB registers and configuration synchronizer own no failing
endpoint. The lanes share the misses evenly: every lane has 138 to 156
endpoints and a WNS between -61.2 ps (lane 2) and -69.9 ps (lane 4), so
the outer bands are no worse than the middle ones.

By kind of path:

.. list-table::
   :header-rows: 1

   * - Kind
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - Lane multipliers (in one lane unit, three or more full adders or
       majority cells on the path)
     - 980
     - -69.9
     - -32,264
   * - Lane, other logic (rounding and output shifts)
     - 140
     - -55.9
     - -4,810
   * - Row statistics squarers
     - 41
     - -59.4
     - -1,260
   * - Reduction trees (max, sum, square and exponential sum)
     - 33
     - -55.1
     - -1,220
   * - Scalar unit internal
     - 93
     - -54.5
     - -3,080
   * - Exponential buffer read registers to the probability lanes
     - 26
     - -51.9
     - -698
   * - Broadcasts from the sequencer to the lanes
     - 16
     - -51.6
     - -378
   * - Input port to register
     - 1
     - -23.8
     - -24
   * - Register to output port
     - 0
     -
     -
   * - Memory outputs (from a macro pin)
     - 0
     -
     -
   * - Memory inputs
     - 0
     -
     -
   * - Clock-gate enables
     - 0
     -
     -
   * - Crossings between ``clk`` and ``hclk``
     - 0
     -
     -

No path from the scalar unit to the lanes fails. Release 2.0 already
registers the scalar results in every lane (``rstd_y_copy``,
``recip_y_copy``), so the broadcast wire ends at those copies and their
fan-out into the partial products counts as a lane multiplier path here.
The 16 broadcast endpoints start at the sequencer's tag registers.

Worst paths
-----------

Slack at 0.909 ns, depth in cells, the data path delay, and the share of
SLVT cells on the path with the delay of its LVT and RVT cells (each with
the wire before it). The whole list, with the first and last cells of
each group's worst path, is in ``build/x8_1100-baseline/slack_groups.txt``.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack (ps)
     - Depth
     - Data (ps)
     - SLVT cells, LVT and RVT delay
   * - GELU lane multiplier
     - ``g_lane[4].u_gelu_lane.gain_4[1]`` to ``scaled_low_5[24]``
     - -69.9
     - 24
     - 795.0
     - 24%, 681 ps LVT
   * - GELU lane multiplier
     - ``g_lane[5].u_gelu_lane.product_high_7[1]`` to ``product_8[49]``
     - -64.8
     - 28
     - 789.7
     - 38%, 510 ps LVT, 41 ps RVT
   * - Norm lane multiplier
     - ``g_lane[3].u_norm_lane.centered_1[1]`` to ``product_high_2[24]``
     - -63.5
     - 23
     - 786.2
     - 21%, 600 ps LVT, 51 ps RVT
   * - Exponential lane multiplier
     - ``g_lane[3].u_exp_lane.slope_4[0]`` to ``curve_5[22]``
     - -62.9
     - 21
     - 781.9
     - 14%, 334 ps LVT, 385 ps RVT
   * - Row statistics squarer
     - ``u_row_stats.g_square[2].high_low[0]`` to ``squares[92]``
     - -59.4
     - 28
     - 808.4
     - 48%, 460 ps LVT
   * - Probability lane multiplier
     - ``g_lane[0].u_prob_lane.recip_y_copy[9]`` to ``product_high_1[23]``
     - -59.3
     - 24
     - 792.0
     - 16%, 628 ps LVT, 49 ps RVT
   * - Lane, other logic
     - ``g_lane[4].u_gelu_lane.g_config_copy.shift_copy[5]`` to ``out_y[6]``
     - -55.9
     - 24
     - 799.3
     - 56%, 162 ps LVT, 231 ps RVT
   * - Max tree
     - ``u_in_port.arr_x[49]`` to ``u_row_stats.u_max_tree.stage_max[1]``
     - -55.1
     - 28
     - 826.5
     - 76%, 146 ps LVT, 79 ps RVT
   * - Scalar unit
     - ``u_scalar.multiply_offset[1]`` to ``result[20]``
     - -54.5
     - 23
     - 803.3
     - 38%, 405 ps LVT, 145 ps RVT
   * - Scalar unit
     - ``u_scalar.operand_b[2]`` to ``multiply_low[34]``
     - -53.4
     - 24
     - 839.7
     - 40%, 539 ps LVT, 65 ps RVT
   * - Exponential buffer to lanes
     - ``u_exp_buffer.u_sram_hi.rdata_reg[32]`` to
       ``g_lane[6].u_prob_lane.product_high_1[23]``
     - -51.9
     - 24
     - 803.1
     - 32%, 466 ps LVT, 166 ps RVT
   * - Broadcast
     - ``u_sequencer.norm_tag_source[2]`` to
       ``g_lane[6].u_norm_lane.centered_1[15]``
     - -51.6
     - 22
     - 787.5
     - 35%, 571 ps LVT
   * - Exponential sum tree
     - ``g_lane[1].u_exp_lane.out_e[1]`` to ``u_exp_sum.u_tree.stage_sum[13]``
     - -40.1
     - 19
     - 778.1
     - 15%, 506 ps LVT, 190 ps RVT
   * - Square tree
     - ``u_row_stats.squares[95]`` to ``u_square_tree.stage_sum[32]``
     - -39.5
     - 19
     - 768.6
     - 20%, 515 ps LVT, 45 ps RVT
   * - Input port
     - ``in_mode[1]`` to ``u_in_port.in_ready``
     - -23.8
     - 15
     - 441.6
     - 73%, 138 ps LVT

The worst GELU path, as the script lists it (arrival in ps):

::

       386.2  u_nlu.g_lane[4].u_gelu_lane.gain_4[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
       405.5  _099006_/Y (INVx2_ASAP7_75t_SL)
       478.0  _099159_/Y (AO33x2_ASAP7_75t_L)
    ... 19 more cells ...
      1137.9  _149576_/CON (FAx1_ASAP7_75t_L)
      1161.5  _149577_/Y (NOR2x1_ASAP7_75t_SL)
      1181.1  _149579_/Y (XNOR2x1_ASAP7_75t_L)

Against the plan's budgets at 0.909 ns, about 643 ps of SS library delay
between distant registers and 693 ps within a lane, the worst lane paths
carry about 750 to 760 ps of library delay (795 ps derated, divided by
1.05), some 60 to 70 ps over the in-lane budget. They were built to the
1.0 ns budget of 780 ps, which is what the plan predicted.

Synthesis at 0.909 ns
---------------------

The grade's synthesis (``make x8-1100-synth``, top ``merlin_nlu_x8_1100``,
``constraints/x8_1100/implement.sdc``, files of 04:18 in
``build/x8_1100/synth``) against release 2.0's (run 036,
``x8/synth``). Both figures of slack come from the synthesis report and
log, the first with ideal clocks and wires by fan-out before any repair,
the second from its estimate of the layout. The SLVT share is counted from
the cell usage, standard cells only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 1.0 ns
     - Grade, 0.909 ns
   * - Estimate of the layout, worst slack
     - -33 ps
     - -46 ps (5.1% of the period)
   * - Worst slack before repair
     - -115.1 ps
     - -226.9 ps
   * - TNS before repair
     - -42,479 ps
     - -147,247 ps
   * - Cells (standard cells and 8 macros)
     - 78,998 (78,990 and 8)
     - 80,429 (80,421 and 8)
   * - Registers
     - 13,151
     - 13,151
   * - Cell area
     - 13,533.3 um2
     - 13,697.9 um2
   * - SLVT share of standard cells
     - 13.3%
     - 14.0%

Synthesis reports no count of failing endpoints, only its 20 worst paths.
In the grade's list all 20 end in one GELU lane: 18 run from
``g_lane[6].u_gelu_lane.g_config_copy.mult_copy[12]`` into
``product_high_7`` (worst -226.9 ps, 21 cells, through an inverter that
drives 18 loads), and 2 from ``g_lane[4]``'s ``shift_copy`` into
``out_y``. Release 2.0's list spreads over the GELU lane (10, worst
-115.1 ps, ``shift_copy`` to ``out_y``), the sequencer's broadcast into
the exponential lanes (5, -99.8 ps), the scalar unit (3, -100.8 ps,
``normalize_sum`` to ``mantissa``), the exponential buffer into a
probability lane (1, -88.2 ps) and a norm lane (1, -85.5 ps). Both agree
with the layout: the GELU multipliers are the worst. The register count is
unchanged at 13,151, so the scan chains have release 2.0's flops to hold.

The grade's synthesis log warns that ``constraints/interfaces.sdc``, which
``constraints/x8_1100/implement.sdc`` sources, could not be read, because
the synthesis script lets an SDC read only ``/opt/signoff`` and the SDC's
own folder. 286 port bits had no input or output delay there, so its port
logic was built for area and its figures say nothing about port paths.
Release 2.0's synthesis read the file. The fix belongs to the synthesis
script, which this run does not change.

What each group needs
---------------------

From the paths above, with LVT to SLVT taking about 18% off a cell's SS
delay and RVT to SLVT about 37% (FAx1, MAJx2, XNOR2x1, AO21x1 and INVx1 at
the middle of their tables). These savings are upper bounds, since wires
do not speed up.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Proposal
   * - Lane multipliers (GELU, norm, exponential, probability)
     - 980
     - Vt swap first. The worst paths hold only 14% to 38% SLVT cells and
       330 to 690 ps in LVT and RVT cells, about 100 to 200 ps of headroom
       against misses of 59 to 70 ps. Sizing of the copy registers'
       high-fanout inverters goes with it. If the swap stalls on the
       35% cap, the GELU lane's stages can be rebalanced within its 11
       cycles.
   * - Lane, other logic (rounding shifts into ``out_y`` and ``normal_4``)
     - 140
     - Sizing and placement. The worst paths are already 56% to 65% SLVT,
       and the 230 ps of RVT cells on the GELU path are the first swap.
       A boundary moved inside the lane is the fallback.
   * - Row statistics squarers
     - 41
     - Vt swap (48% SLVT, 460 ps LVT, about 80 ps of headroom against
       59 ps).
   * - Max tree (``u_in_port.arr_x`` into ``stage_max``)
     - 14
     - A stage boundary moved inside the tree. The path is 76% SLVT with
       only about 55 ps of headroom against 55 ps, so a swap alone cannot
       close it. The running max loop itself stays single-cycle, and the
       move must keep the tree's latency.
   * - Scalar unit
     - 93
     - Vt swap (38% to 40% SLVT, 550 to 600 ps in LVT and RVT). No stage
       can be added, because softmax and layer norm must keep 287 and 151
       cycles a row.
   * - Exponential buffer read registers to the probability lanes
     - 26
     - Vt swap and placement of the read registers nearer the lanes they
       feed.
   * - Broadcasts from the sequencer
     - 16
     - Vt swap and sizing of the tag registers' fan-out (35% SLVT, 571 ps
       LVT).
   * - Square, sum and exponential sum trees
     - 19
     - Vt swap (11% to 20% SLVT, misses of 31 to 40 ps).
   * - Input port (``in_mode`` to ``in_ready``)
     - 1
     - Sizing and placement. The path is 73% SLVT and its 442 ps fill the
       port's 479 ps, and the port register must stay where it is.

A swap of every cell on the failing cones would still have to fit the
cap. Release 2.0 is at 11.8% SLVT against 35%, so about 23% of the cells
are free, and the next run should count the cells of the failing cones
before the swap is planned.

Not run
-------

* Hold, TT and FF corners, and any mode but setup at SS. Hold does not
  change with the period.
* A layout of the grade. Everything here is release 2.0's layout at a new
  period. The grade's own placement and routing will move these paths.
* The synthesis itself, which was run outside this record. Its missing port
  budgets mean its port paths were not judged.
* The memory macros have only a typical Liberty view, so paths through them
  are estimates. None of them fails here.
* The SLVT savings above come from table lookups, not from a swap, and
  the cells of the failing cones were not counted.
