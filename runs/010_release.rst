Runs 010 and 011: make signoff from a clean checkout, release 1.0
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
03a3ba3 with an empty build folder. It rebuilt every stage from synthesis
to GDS, ran the whole sign-off command, then our own checks, the hand-off
views and their checks, and the hold and exception report. It exited 0
after about 45 minutes. ``runs/signoff.csv`` holds the figures that it
recorded.

::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS merlin_nlu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 24 chains
    XPROP PASS: control outputs known from the end of reset to 149.0 ns, over a commit and 8 output beats, ahb_hready tied to ahb_hreadyout
    CLOCK TREE PASS: 0 over a limit, 0 not measured
    SLVT SHARE PASS: 9.4% of cells, limit 35%
    LIBERTY CHECK PASS SS
    SPARE REPORT PASS: 583 spare cells, every input connected

The four-state runs passed on the RTL and on the layout netlist, each with
``ahb_hready`` from the bench and tied to ``ahb_hreadyout``. The floorplan
check, the pin band check of the views and both fresh reads of the views
passed.

Release bars
------------

``signoff run signoff/merlin_nlu.toml --release`` then ran on the same
build and clone (commit 03a3ba3 with the recorded ``runs/signoff.csv``).
It ended SIGNOFF PASS and found nothing to fix::

    PASS  record       21 of 21 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 798 s
            note: survivor 13 (all): rtl/nlu_add_tree.sv:60: '!rst_n' inverted, in the logic of u_row_stats.u_square_tree.u_gate.enable
            note: survivor 107 (control): rtl/nlu_sequencer.sv:285: '!rst_n' stuck at 0, in the logic of u_sequencer.g_store[0].u_root_gate.enable
    SIGNOFF PASS merlin_nlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the second bench does not count, so mutants 13 and 107
survive there (29 of 30 and 17 of 20, within the bars of 85% and 70%). The
command's notes say what it left out: the RTL comparison rests on 20,000
random cycles for 1,573 of 26,766 compare points (the lanes' polynomial
registers), the DRC deck ran on 40 of the die's 200 windows, the 21,297
markers of the 13 rules that stock blocks break too are not judged, and
power and IR drop take the memories' typical view.

RTL change since the freeze
---------------------------

The AHB slave answers as a default slave in reset (review case S7). The
reason is a failing own check: the four-state run of the layout netlist of
run 007 with ``ahb_hready`` tied to ``ahb_hreadyout`` read
``ahb_hreadyout x, ahb_hresp x at 27.8 ns``, because the flop outside the
reset was never loaded while the slave held ``ahb_hreadyout`` low. The
ERROR for a transfer addressed during the reset now comes during the
reset. Carrying it past the release needs a flop that holds state from
before the reset, and on a lone bus nothing loads that flop after
power-up. Synthesis gives 47,623 cells and 8,499 registers, one flop fewer.

An earlier attempt at this run, on commit 5ee5580, was stopped after the
sign-off command failed ``equiv`` and ``rtl``: one memory's write clock had
been tapped from the net behind its wrapper's write gate, so the memory took
a gated clock that the netlist does not have::

    FAIL  equiv        5 of 6 items passed, 198 s
            fail macros: 1 of 1168 macro inputs differ from the synthesised netlist: u_row_buffer_a.u_sram_lo.u_macro/wclk

Commit 03a3ba3 takes a tap only from nets behind the same clock gates as
the memory's own clock, so this run's taps are not all those of run 009.

Run 011 repeated ``make signoff`` (without ``--record``) on a fresh clone
of commit f9a0832, which differs from 03a3ba3 only in documents and the
unit bench of the fabric side. It ended SIGNOFF PASS with the record check
passing, every own check passing, and the same figures to the last digit
(setup +18.256 ps, hold +13.305 ps, 5,180 hold buffers, clk insertion
270.7 ps at SS). ``signoff run --release`` on its build passed as well::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS merlin_nlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` on a fresh clone with an empty home) passed on f9a0832,
which is release 1.0.

Worst paths
-----------

The three worst setup paths at SS in func mode are all inside a lane's
single-cycle multiply::

    +18.3 ps  g_lane[0].u_exp_lane.fraction_4[2]  -> g_lane[0].u_exp_lane.curve_5[23]
    +21.8 ps  g_lane[1].u_gelu_lane.distance_1[1] -> g_lane[1].u_gelu_lane.square_2[28]
    +25.3 ps  g_lane[3].u_gelu_lane.distance_1[12]-> g_lane[3].u_gelu_lane.square_2[28]

The first is the exponential's second-order term, 883 ps from clock to data
through 27 cells, most of them full adders. Its capture register is behind
the next stage's gate, whose branch reaches it 41 ps before the launch
register's, so the tree's skew between two gated stages costs it more than
the margin left. The GELU paths are the 16-bit squarer, limited by logic
depth alone.

The worst hold path is the same in both modes at FF, +13.3 ps, from
``g_lane[0].u_exp_lane.out_e[1]`` to ``u_exp_buffer.u_sram_hi.wdata_reg[1]``.
The capture register sits behind the exponential buffer's write gate and
is clocked at 147.2 ps against the launch register's 114.1 ps, so its hold
buffers cover 33 ps of skew between the lane's gated branch and the
buffer's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (before)
     - Run 010
   * - Hold buffers
     - 9,141
     - 5,180
   * - of them on memory inputs
     - 4,892
     - 2,974
   * - of them on scan links, scan inputs included
     - 3,407
     - 1,308
   * - of them on other input port paths
     - (not classed)
     - 287
   * - Placed cells (spare cells included in run 010)
     - 59,751
     - 56,552
   * - Cell area
     - 8,570 um2
     - 8,318 um2
   * - Power on the workload, TT
     - 71.1 mW
     - 70.9 mW
   * - Setup WNS at SS, func and shift
     - +19.6 and +210.3 ps
     - +18.3 and +219.0 ps
   * - Hold WNS at FF, func and shift
     - +16.0 and +13.9 ps
     - +13.3 and +13.3 ps
   * - ``clk`` insertion and skew at SS, every clock pin
     - 281.5 and 44.4 ps
     - 270.7 and 62.7 ps
   * - IR drop, VDD and VSS
     - 2.31% and 2.12%
     - 2.30% and 2.12%
   * - Liberty models against the block, worst
     - 1.54 ps
     - 1.50 ps
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 30 of 30, 18 of 20 (with the second bench)

The hold classes of run 010, at FF without the buffers (``make
hold-report``)::

    memory behind an inverter        func      1135    -20.0      946      184     -25.4       3.1
    register                         func       449    -17.9       62      274     -28.5      -8.2
    scan                             shift     1225    -13.5       18     1077     -16.5      -6.9
    input port to register           func        63    -33.8       63        0    -158.5    -155.1

What is left and what was not checked
-------------------------------------

Mutants 93 and 96 survive. 93 needs a bus that raises ``ahb_hready``
against the slave's own wait state, and 96 leaves a probability lane's
valid bits out of the core reset, which a reset of the legal 8 cycles
empties anyway. The second bench that catches 13 and 107 does not count
at a release, where sign-off reads 29 of 30 and 17 of 20.

The memories have a typical view only, so timing through them, power and
IR drop are estimates. The kit has no antenna rules and no metal fill.
