Run 022: ECO 2, the TABLE flop stitched into an hclk chain
==========================================================

Release 1.3 left ECO 1's flag flop outside the scan chains, so the block
was no longer fully scanned. ECO 2 puts that flop on an ``hclk`` chain as a
metal-only change on release 1.3's routed database. This record covers the
work from commit a6fe512 to c0a52b8, the commit that records it: the guard added to
ECO 1's script, the chain description and the full-scan check, the ECO
script, the scan benches, the equivalence proof and the first sign-off run
of the new configuration, all in the development build. The clean rebuild
of all three releases is run 023.

ECO 1's guard
-------------

``flow/eco1.tcl`` now stops when the database has a net named ``eco1_*``.
On release 1.3's database it stopped with ``ECO FAIL: the database already
carries ECO 1: 8 nets named eco1_*, such as eco1_flag_n``. Rebuilt from
release 1.2 with the guard in place, release 1.3's routed DEF has the md5
``0fc7afa35a9fbd3fc5abcb1e422841bb``, that of run 020.

The change
----------

The script's report (``eco2_changes.txt``):

::

    found: the TABLE flop is spare_5_1_0_flop_hclk (SDFHx1_ASAP7_75t_R) at 105.813 37.665, D on eco1_next, QN on eco1_flag_n
    chain scan_in[11] to scan_out[11] on hclk: 313 flops
    chain scan_in[18] to scan_out[18] on hclk: 314 flops
    nearest link: scan_in[18], flops 73 and 74 of 314, u_gamma_beta.u_sram_gamma.wmask_reg[20]$_DFF_P_ at 144.64 32.80 to u_config_sync.held_reg[133]$_DFFE_PP_ at 103.81 38.20, 0.00 um longer
    the chain from scan_in[18] will hold 315 flops, with the TABLE flop at position 74
    nearest copy of scan_en: net3389 from rebuffer3389 (BUFx6f_ASAP7_75t_R), 5.97 um away, among 461 copies
    connect spare_5_1_0_flop_hclk/SI (SDFHx1_ASAP7_75t_R) to _006472_, was spare_5_1_0_low
    connect u_config_sync.held_reg[133]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) to eco1_flag_n, was _006472_
    connect spare_5_1_0_flop_hclk/SE (SDFHx1_ASAP7_75t_R) to net3389, was spare_5_1_0_low
    nets rerouted by the change: 4
    router violations after the change: 0
    spare tie nets kept out of repair: 52 of 52

The change took 2 s and the final report and GDS of the flow variant 19 s.
``scripts/eco_wires.py`` on release 1.3's and release 1.4's final DEFs
finds exactly the four touched nets changed, and no neighbour moved:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Before (um)
     - After (um)
   * - M2
     - 4
     - 13.1
     - 17.7
   * - M3
     - 4
     - 13.5
     - 16.4
   * - M4
     - 3
     - 40.5
     - 47.4
   * - M5
     - 1
     - 4.8
     - 1.8
   * - M6
     - 1
     - 9.3
     - 0.0

Vias changed from VIA12 to VIA56 only. No spare was taken: the flop was
already ECO 1's, and both links meet hold without a buffer.

The script stopped, as it should, on release 1.2's database (``the
database does not carry ECO 1: no net eco1_next``), on its own result
(``the database already carries ECO 2: spare_5_1_0_flop_hclk/SE is on
net3389, not on a tie cell``), and on a copy with a chain limit of 313
(``no hclk chain has room for another flop``). A copy with a limit of 314
took chain 11 instead, between flops 299 and 300, 6.9 um longer.

Links in shift
--------------

``make eco2-links`` times the links on the routed parasitics in shift mode
with the block's OCV and uncertainty:

::

    before the change, FF shift: u_gamma_beta.u_sram_gamma.wmask_reg[20]$_DFF_P_/CLK to u_config_sync.held_reg[133]$_DFFE_PP_/SI: setup 9834.0 ps, hold 34.7 ps
    FF shift: u_gamma_beta.u_sram_gamma.wmask_reg[20]$_DFF_P_/CLK to spare_5_1_0_flop_hclk/SI: setup 9828.9 ps, hold 38.9 ps
    FF shift: spare_5_1_0_flop_hclk/CLK to u_config_sync.held_reg[133]$_DFFE_PP_/SI: setup 9865.6 ps, hold 25.4 ps
    before the change, SS shift: ...: setup 9718.7 ps, hold 94.7 ps
    SS shift: ... to spare_5_1_0_flop_hclk/SI: setup 9707.0 ps, hold 102.2 ps
    SS shift: spare_5_1_0_flop_hclk/CLK to ...: setup 9797.5 ps, hold 70.2 ps

Scan path against the chain description
---------------------------------------

The ECO netlist around the new flop, with the description's lines for the
same flops (position, instance, cell, inversions to the state and from it):

::

    wmask_reg[20]  .QN(_006472_)                 73 u_gamma_beta.u_sram_gamma.wmask_reg[20]$_DFF_P_ SDFHx1_ASAP7_75t_R 0 1
    spare_5_1_0_flop_hclk .SI(_006472_) .SE(net3389) .D(eco1_next) .QN(eco1_flag_n)
                                                 74 spare_5_1_0_flop_hclk SDFHx1_ASAP7_75t_R 1 0
    held_reg[133]  .SI(eco1_flag_n)              75 u_config_sync.held_reg[133]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 0 1

Chain 18 reads ``chain 18 scan_in[18] scan_out[18] hclk 315 1`` in release
1.4's description and ``... 314 0`` in release 1.3's. The other 23 chains
are equal line for line (``make eco2-views-compare``).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - full scan, layout netlist
     - pass, 62 spare and 4 synchronizer flops off the chains
     - fails on ``spare_5_1_0_flop_hclk`` alone
     - pass, 61 and 4
   * - scan shift, every chain
     - pass
     - pass
     - pass, and the ``TABLE`` flop loaded with 1 and 0
   * - capture test
     - not run
     - does not start, the flop is on no chain
     - pass, 4 cases
   * - equivalence with release 1.3, ``scan_en`` at 0
     -
     -
     - EQUIVALENT in 57 s
   * - same, ``scan_en`` free
     -
     -
     - NOT-EQUIVALENT at the flag and ``held_reg[133]``

A netlist of an older layout, left in a scratch folder, failed the
full-scan check on every chain, because its order and cells differed from
the description. ``make eco2-checks`` passed as a whole once two faults of
its own were fixed: the floorplan check's new chain limit was read from an
undefined name (a Python ``NameError``), and the view comparison needed
release 1.3's chain description before ``make eco1-checks`` had written it.

Sign-off
--------

``signoff run signoff/merlin_nlu_eco2.toml`` on the development build took
23 minutes. 29 checks passed, and only ``record`` failed, since
``runs/signoff.csv`` has no row for the new configuration yet. The frozen
check passed all 11 items against release 1.3's routed DEF, with cells
added, removed, moved and resized all 0 and 4 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, func SS
     - +20.0 ps
     - +20.0 ps
   * - hold, shift FF
     - +14.2 ps
     - +13.1 ps
   * - hold, func FF
     - +15.8 ps
     - +14.7 ps
   * - ``clk`` arrival, func SS (sign-off, registers)
     - 227.40 ps
     - 227.40 ps
   * - ``hclk`` arrival, func SS (sign-off, registers)
     - 160.63 ps
     - 160.68 ps
   * - power on the workload
     - 35.5746 mW
     - 35.5746 mW
   * - wire length
     - 289,374 um
     - 289,376 um

Both hold figures end at the same path, from ``in_last`` into
``u_in_port.g_split.hold_last``. Its data arrival and capture clock did not
change. Sign-off takes the port budget from a register whose clock arrival
is nearest the mean, and the extraction moved that mean by a few
femtoseconds, enough to choose another register: ``u_in_port.arr_x[12]``
at 121.3 ps in release 1.3, ``g_lane[2].u_exp_lane.slope_4[5]`` at
120.2 ps in release 1.4. The 1.1 ps is therefore the budget's reference,
not the layout.

Review
------

A reviewer with no part in the change found four faults, S18 to S21 in the
design review: stale hand-off documents for chain 18, a wrong reason for the
links' hold margin, two chain limits, and tie nets left open to repair. All
four are fixed in this run, and the review found no wrong function.
