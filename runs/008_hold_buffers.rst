Runs 008 and 009: hold buffers at their causes
=============================================

Run 007 placed 59,751 cells, of which 9,141 were hold buffers. We read the
hold paths of each class of buffer chain at FF and SS in both modes, with
``scripts/hold_classes.tcl`` (``make hold-report``). It classes each chain by
what it drives, takes the buffers out of a copy of the design and times the
class's endpoints again on placement estimates, so it shows the slack that
each class would have without its buffers and the capture clock's arrival
after the launch clock's. Runs 008 and 009 were made on the work tree on top
of 44eb2a1 (the flow changes landed as b3f0b58), from the flow's global
placement on.

Diagnosis
---------

The buffers of run 007 fall into three classes.

Memory inputs (4,892 buffers, 1,144 pins). The memory model asks 50 ps of
hold on every input at every corner. At FF a launch register's clock to
``QN`` and the inverter in front of the pin give about 56 ps, and each
memory clock pin had a driver of its own beside the nearest register leaf,
so it came 30 to 40 ps after the registers that launch into it, which sit
on shallow gated branches. Every memory pin missed hold without buffers::

    memory behind an inverter        func      1144    -35.6     1137        7     -39.0     -14.1

    83.33 ^ u_gamma_beta.u_sram_gamma.wmask_reg[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   122.05 ^ u_gamma_beta.u_sram_gamma.u_macro/wclk (fakeregfile_128x64)
    50.00  175.93   library hold time
           -35.67   slack (VIOLATED)

Scan links (3,407 buffers on 3,746 scan inputs). The chains were stitched
by location after the first global placement, before the tree existed, so
only 3,686 of 8,471 links joined two flops of one leaf. Few links missed
hold outright (48), but 3,328 came within the 20 ps margin, because the
capture flop sat on another leaf or behind another gate, a median of 20 ps
later than the launch flop::

    scan                             shift     3746    -49.2       48     3328     -19.6      -7.6

Registers (734 buffers). Two kinds. Input ports whose capture registers sit
behind a clock gate: the input budget counts from the mean clock arrival
with a minimum delay of 0, while ``u_in_port.g_split.hold_x`` is clocked
25 ps later (-24.5 ps at FF). And register-to-register paths whose capture
register is behind a gated branch that the tree builder balanced coarsely
against the launch register's leaf.

Fixes
-----

Scan chains are put in leaf order once the tree is built
(``flow/scan_order.tcl``, in the clock tree step before repair). Each chain
keeps its flops, ports and length, and synchronizer pairs stay together.
7,433 of 8,471 links now join flops of one leaf. The scan shift run and the
floorplan check pass.

Each memory clock driver is fed from the tree net, and sized, that brings
the memory clock closest to 25 ps before the mean arrival of its launch
registers, but at most 15 ps before the earliest register of its clock, so
that the skew over all clock pins stays under 80 ps
(``flow/memory_clock.tcl``). Run 008 aimed at 10 ps before the launch
registers and no earlier than the earliest register. Run 009 took the 25 ps
and the 15 ps allowance, which saved 281 more buffers and raised the clock
skew at SS from 42.7 to 63.6 ps, with the memories now the earliest pins
(208.9 ps against 245.2 ps at most).

The 20 ps hold margin stays. Sign-off read the repaired paths up to 6 ps
worse than the router's estimate (+13.9 ps in run 007 and +14.2 ps in run
008 against the 20 ps target), and a top's flat timing can read a block's
internal hold a few ps worse again. The SS corner needs it too: in run 009
the input port classes miss hold by up to 45 ps at SS without buffers, more
than at FF.

Figures
-------

Runs 008 and 009 were judged by ``signoff run --only`` with the timing and
layout checks and by the clock report. Power is measured by the whole
sign-off run only, which run 010 made on a clean rebuild of the same flow
(``runs/010_release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
     - Run 009
   * - Hold buffers
     - 9,141
     - 5,358
     - 5,077
   * - of them on memory inputs
     - 4,892
     - 3,203
     - 2,902
   * - of them on scan links (chains that end at a scan input)
     - 3,407
     - 1,291
     - 1,298
   * - of them from input ports
     - (in the register class)
     - (in the register class)
     - 382
   * - Placed cells
     - 59,751
     - 56,681
     - 56,465
   * - Cell area (um2)
     - 8,570
     - 8,325
     - 8,315
   * - Setup WNS at SS, func
     - +19.6 ps
     - +16.9 ps
     - +23.9 ps
   * - Hold WNS at FF, func and shift
     - +16.0 and +13.9 ps
     - +14.2 and +14.2 ps
     - +13.3 and +13.3 ps
   * - clk skew at SS over all clock pins
     - 44.4 ps
     - 42.7 ps
     - 63.6 ps

Run 008 includes the spare cells (583), which run 007 did not have.

What is left
------------

About 2,900 buffers stay on the memory inputs: with the memory clock 25 ps
ahead of its launch registers, 904 of 1,136 memory pins still miss the
memory's 50 ps hold at FF without buffers (worst -20.0 ps). Clocking them
earlier would push the skew over all clock pins towards the 80 ps limit.
About 1,200 stay on scan links, mostly on links within one leaf whose slack
without a buffer lies under the 20 ps margin. 382 stay on input port paths,
which the port budget and the late gated capture registers need. The
remaining register-to-register buffers (about 530) sit where a gated branch
arrives after its launch leaf; the tree builder balances gated branches
only coarsely, and we did not build our own balancing.

Not checked in runs 008 and 009: power, IR drop, DRC and LVS, which the
whole sign-off of run 010 covers.
