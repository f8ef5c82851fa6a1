Run 005: scan output buffers
============================

Run 004 failed ``electrical`` on 20 scan outputs driven straight from a
flop. ``flow/scan_stitch.tcl`` now puts a BUFx4 at each scan output when it
stitches the chains, and legalization moves it into the core beside its pin.
The layout was rebuilt from placement to GDS and checked with
``signoff run --only slack,electrical``::

    PASS  slack        36 of 36 items passed, 295 s
    port_buffers pass 0 ports meet logic with no buffer or pad between

Placement drew a new seed, so the figures moved a little against run 004.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - This run
   * - setup WNS, func SS (ps)
     - +24.7
     - +18.8
   * - hold WNS, func FF (ps)
     - +8.4
     - +6.2
   * - hold WNS, shift FF (ps)
     - +8.4
     - +3.5
   * - ports without a buffer
     - 20
     - 0
   * - ``clk`` at SS, registers and memory clock pins (ps)
     - 240 to 289
     - 236 to 282
   * - ``hclk`` at SS, registers and memory clock pins (ps)
     - 169 to 190
     - 162 to 209
   * - hold buffers (tree and global route)
     - 6,628
     - 6,344
   * - router violations
     - 0
     - 0

The worst hold path at FF is now an input port (``in_data[72]`` to
``u_in_port.g_split.hold_x[8]``), with a minimum input delay of 0 against the
mean register arrival. The flow read +7.9 ps of hold at FF, so its 10 ps
margin leaves about 4 ps after extraction by the sign-off command.

The other checks were not run on this layout. The whole sign-off has to run
again on it before the pending list can shrink.
