Run 016: gated memory clocks
============================

Each memory wrapper now gates the macro's ``rclk`` and ``wclk`` by the
registered read and write requests (review case S10, from the power report
read in run 015). This record covers three layouts of the work tree on
commits c972f12 to a0a89d8, each taken through GDS and through every
sign-off check that needs no simulation of the bench, plus the power, IR
drop and clock checks. The third is the layout that the clean rebuild of
run 017 repeats.

First layout: the die followed the netlist
------------------------------------------

Synthesis of the changed RTL gave 46,808 cells against 47,448, and the
floorplan script, which sized the core from the synthesized area at 52%,
made the die one row smaller::

    Floorplan: cell and memory area 9639.3 um2 with 8499 scan twins, die 0 0 196.020 98.010, ...

The outline is fixed at RTL freeze, so ``flow/config.mk`` now gives it as
``DIE_AREA`` and ``CORE_AREA`` (196.56 by 98.28 um, core 194.40 by 96.12
um), and the floorplan script only reports the utilization (51.6%). The
floorplan check holds both settings and the DEF's die to the frozen
figures. It failed on a copy of the settings with the old die of 196.02 by
98.01 um::

    FAIL  frozen outline: die (0.0, 0.0, 196.56, 98.28) and settings DIE_AREA (0.0, 0.0, 196.02, 98.01), ...

Second layout: a memory gate on the clock port's net
----------------------------------------------------

With the frozen outline, every check passed, but the ``hclk`` skew over
all its clock pins rose from 18.4 to 59.3 ps at SS. The retap had fed the
beta write gate from ``hclk``'s own port net, ahead of the root buffer,
where the slew at the gate was 105.5 ps and the memory clock arrived at
147.1 ps against 206.4 ps for the latest register::

    SS_func hclk earliest: 147.1 u_gamma_beta.u_sram_beta.u_macro/wclk, 180.0 u_gamma_beta.u_sram_gamma.u_macro/wclk, ...
    SS_func hclk largest slew: 105.5 u_gamma_beta.u_sram_beta.u_write_gate_macro.u_gate/CLK, 95.7 clkbuf_0_hclk/A, ...

A branch on the port's net also loads the port wire ahead of the root
buffer. The retap no longer takes a net with a port on it. In the third
layout the ``hclk`` skew is 23.6 ps and its largest slew 82.6 ps.

Memory clock arrival and hold
-----------------------------

The retap aims each memory pin, now through its gate and leaf buffer, at 25
ps before the mean arrival of its launch registers at SS on placement
estimates, and never more than 15 ps before the earliest register of its
clock. The memory pins on ``clk`` arrive at 219.7 to 238.6 ps at SS (207.9
to 236.1 ps in run 013) and at 124.4 to 134.5 ps at FF (120.8 to 139.6
ps). Those on ``hclk`` arrive at 157.0 to 161.6 ps at SS (176.5 to 181.9
ps).

The gate changed what matters for hold at FF. Without the hold buffers,
the memory's clock in the hold view (late memory clock against early launch
clock) came a median of 24.2 ps after its launch registers in run 013, and
now 3.4 ps after them. The launch registers of a memory (address, data and
mask) sit behind the wrapper's own request gates, and the memory pin now
sits behind a gate as well, so both clock paths are made of the same kinds
of cells and scale alike from SS, where the retap aims, to FF, where hold
is worst. We read this as the reason, but did not time the two paths
apart. The hold buffers on memory inputs fell from 3,212 to 1,509.

Hold buffers by class
---------------------

From ``make hold-report`` at FF, buffers removed and the paths timed again.
The report gave the clock skew with the wrong sign until this run: the
timer's figure is launch minus capture, so the class that run 013 called
"clocked about 30 ps before their launch register" is clocked about 30 ps
after it, which is what needs hold buffers. The report now prints the
capture clock's arrival after the launch clock's::

    class                            mode      ends    worst  below 0  0 to 20  skew med  skew max
    memory behind an inverter        func      1111     -4.8      139      943       3.4      16.6
    register                         func       407    -13.0       42      259      27.0     162.3
    scan                             func      1250     -7.6       18     1054      18.0      40.1
    input port to register           func        62    -27.1       62        0     161.6     162.4

.. list-table::
   :header-rows: 1

   * - Class (buffers at FF)
     - Run 013
     - Run 016
   * - Memory inputs, through an inverter, and with scan
     - 3,302
     - 1,623
   * - Register to register
     - 722
     - 490
   * - Scan links
     - 1,328
     - 1,198
   * - Input ports
     - 424
     - 300
   * - Other
     - 84
     - 68
   * - All
     - 5,860
     - 3,679

Register to register: the cause
-------------------------------

Of the 407 register-class endpoints, 43 miss hold without their buffers
and 257 meet it by less than the 20 ps margin, so most of the 490 buffers
are margin. About half (209) are paths between two gates of one lane or
unit, one pipeline stage to the next, and most of them carry a value down
the pipeline through only the inverter that the scan flop's ``QN`` needs:
about 42 ps at FF. Hold time (6 to 7 ps), the 8 ps hold uncertainty and
the 20 ps margin take 35 ps of it. For these 209 paths the capture clock
comes a median of 24.2 ps after the launch clock in the hold view, but the
mean late arrivals of the two gates' registers at FF differ by a median of
only 2.7 ps (quartiles -0.6 and 9.0 ps). The rest is the 5% OCV, early on
the launch clock and late on the capture clock, over the clock path below
the point that the two share, of which the timer credits back only the
shared part. A typical path, GELU lane 0 stage
5 to stage 6::

      4   21.96   26.91 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
     2   22.76   49.67 ^ clkbuf_2_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
    12   16.82   66.49 ^ clkbuf_leaf_5_clk/Y (BUFx12f_ASAP7_75t_L)
     2   25.31   91.80 ^ g_lane[0].u_gelu_lane.g_gate[4].u_gate.u_gate/GCLK (ICGx1_ASAP7_75t_R)
    27   21.63  113.43 ^ clkbuf_leaf_1__009083_/Y (BUFx8_ASAP7_75t_L)
          0.65  114.08 ^ g_lane[0].u_gelu_lane.scaled_low_5[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2   39.64  153.72 ^ g_lane[0].u_gelu_lane.scaled_low_5[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    6.14  159.85 v _063797_/Y (INVx1_ASAP7_75t_R)
    ...
     4   25.02   30.73 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
     4   23.76   54.49 ^ clkbuf_2_2__f_clk/Y (BUFx6f_ASAP7_75t_L)
     8   20.34   74.83 ^ clkbuf_leaf_7_clk/Y (BUFx12f_ASAP7_75t_L)
     7   22.22   97.06 ^ clkbuf_leaf_25_clk/Y (BUFx12f_ASAP7_75t_L)
     1   23.95  121.00 ^ g_lane[0].u_gelu_lane.g_gate[5].u_gate.u_gate/GCLK (ICGx1_ASAP7_75t_R)
    34   21.97  142.97 ^ clkbuf_0__009071_/Y (BUFx24_ASAP7_75t_L)
          2.42  145.39 ^ g_lane[0].u_gelu_lane.scaled_6[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
          8.00  153.39   clock uncertainty
         -3.82  149.57   clock reconvergence pessimism
          6.14  155.71   library hold time

The two gates sit under different branches of the tree's first split, so
launch and capture share only the root buffer, and the capture clock is 31
ps after the launch clock in the hold view. Without its two hold buffers the
path would meet hold by 4 ps, inside the margin. A lane's pipeline runs
from west to east along its pin band, which spans the whole die, so wherever the tree's first split falls, some pairs
of neighbouring stages straddle it. How many do depends on where the
placer puts each gate, which is why this class moved from 449 endpoints
(release 1.0) to 616 (release 1.1) and 407 now with no change to the tree
settings.

So the tree builder does not clock these branches early. What costs the
buffers is the short pass-through path against the margin and the OCV on
clock paths that the two stages do not share. Moving a capture stage
earlier would cost setup on the same stage pairs, which hold the lanes'
multiplier paths.

We tried once to make neighbouring stages share more of the tree, on a
copy of the work tree after commit 65af399: before the tree was built, the
145 pipeline gates of 22 units were moved to the centre of their unit's
gates, so that the builder would cluster each unit's gates under one leaf.
It did not help, and we did not keep it::

    Hold buffers of 6_final.odb, 3569 in all, at FF
    register                         func       378    -14.0       41      253      28.5     164.3
    register behind an inverter      func       188      5.1        0      171      34.9      38.1
    func   SS     clk     7926     14   181     721     286.5     229.8     56.7   229.8-259.6   ...

The register classes took 520 buffers against 497, the median skew in the
hold view stayed at 28 to 35 ps, and the ``clk`` insertion rose from 264.8
to 286.5 ps with 56.7 ps of skew. Most of the unshared path lies below the
gates (the gate itself and its own subtree), which no choice of leaf above
them can share. The class is smaller than in release 1.1 and release 1.0,
but that is the placement's doing, not a fix.

Power
-----

``scripts/memory_power.py`` on the sign-off folder of the third layout
(mW, TT, workload activity)::

    instance                             rclk   wclk  other   leak  total   read  write
    u_exp_buffer.u_sram_hi.u_macro      0.285  0.285  0.008  0.129  0.708  0.106  0.106
    u_gamma_beta.u_sram_beta.u_macro    0.570  0.048  0.001  0.129  0.748  0.212  0.044
    u_row_buffer_a.u_sram_hi.u_macro    0.285  0.285  0.010  0.129  0.709  0.106  0.106
    all memories                        2.852  1.806  0.051  1.031  5.740

The memories' own power came out at 5.74 mW, as estimated in run 015.

.. list-table::
   :header-rows: 1

   * - Figure (mW, TT, workload)
     - Run 013
     - Run 016
     - Target
   * - ``power_mw``
     - 70.99
     - 35.57
     - 52 at most
   * - Memory model, eight macros
     - 40.89
     - 5.74
     - 20 at most (2.5 each)
   * - Added by the limits, 2.5 mW a memory
     - 20.00
     - 20.00
     -
   * - ``clock_power_mw``
     - 2.52
     - 2.38
     -
   * - ``sequential_power_mw``
     - 3.96
     - 3.95
     -
   * - ``combinational_power_mw``
     - 3.61
     - 3.50
     -
   * - ``leakage_power_mw`` (memories 1.03)
     - 1.13
     - 1.12
     -

The static IR drop is computed with each memory at its model's power plus
the 2.5 mW that the limits add, so it fell with the memories' power: 1.07%
on ``VDD`` and 1.02% on ``VSS`` (2.31% and 2.13% in run 013).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 016
   * - Setup WNS at SS, func and shift (ps)
     - +22.3, +202.6
     - +20.0, +216.0
   * - Hold WNS at FF, func and shift (ps)
     - +14.5, +14.4
     - +15.8, +14.2
   * - Synthesized cells
     - 47,448
     - 46,808
   * - Placed cells, cell area (um2)
     - 56,905, 8,371
     - 54,452, 8,105
   * - Hold buffers
     - 5,860
     - 3,679
   * - ``clk`` insertion and skew at SS, every clock pin (ps)
     - 258.8, 50.9
     - 264.8, 45.1
   * - ``hclk`` insertion and skew at SS (ps)
     - 181.9, 18.4
     - 180.6, 23.6
   * - Global route overflow
     - 3 tracks
     - 2 tracks

What was not run here: the benches, coverage, mutants, the gate-level runs,
DRC and LVS, which the clean rebuild of run 017 runs. The memory has a
typical view only, so its timing, the power and the IR drop are estimates.
