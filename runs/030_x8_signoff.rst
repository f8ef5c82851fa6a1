Run 030: the derivative's whole sign-off with the reset bypass fixed
====================================================================

The derivative was rebuilt with commit cdda0c4 (the reset bypass of kit
cells at 8 lanes) from synthesis to GDS in a scratch clone, and the whole
sign-off configuration, our checks (``make x8-checks``), the floorplan
check and the hold buffer report ran on it. The clone was at commit
66870e6, whose derivative sources equal 6846f86's, and its synthesized
netlist (md5 ``6a15912b...``) and routed DEF (md5 ``9293d403...``) equal
those that run 029 built from a clean clone of 6846f86. The sign-off run
took 47 minutes beside run 029.

::

    PASS  crossings    9 of 9 items passed, 1011 s
    PASS  slack        36 of 36 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 2671 s
    PASS  mutants      2 of 2 items passed, 2815 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for merlin_nlu_x8: run once with --record, and commit it
    SIGNOFF FAIL merlin_nlu_x8 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passes but the record, which needs a run with ``--record``,
as ``make signoff SIGNOFF_FLAGS=--record`` gives in run 029. The crossing
check that failed in run 028 passes. ``lock`` is not applicable in a
scratch clone, which has no lock to compare.

Timing
------

Slack in ps from sign-off's extraction, with 5% OCV. TNS is 0 in every mode
and corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +26.0
     - +32.6
   * - func, TT
     - +201.1
     - +23.9
   * - func, FF
     - +285.3
     - +15.4
   * - shift, SS
     - +157.0
     - +32.6
   * - shift, TT
     - +287.0
     - +23.9
   * - shift, FF
     - +357.5
     - +15.4

The flow's final report read +12.9 ps of setup at SS. Run 026, before the
fix, had +21.1 ps at func SS and +15.5 ps of hold at FF.

Clock tree
----------

Our clock report, over every flop and memory clock pin at SS:

::

    mode   corner clock  flops memory gates buffers insertion earliest   skew
    func   SS     clk    12597     14   276    1097     317.9     245.8     72.1
    func   SS     hclk     655      2     4      63     218.0     184.2     33.8
    CLOCK TREE PASS: 0 over a limit, 0 not measured

The latest ``clk`` pins are exponential-lane flops of lane 7, at the north
edge, and the earliest the gamma and beta read clocks. Insertion leaves 32
ps under the limit of 350, and skew 8 ps under 80. Sign-off's own figures
over registers are 263.2 ps of latency and 46.0 ps of skew.

Routing and layout
------------------

Detailed routing ended with 0 violations and 552,168 um of wire, and DRC
and LVS pass. Global routing ended with 21 gcell edges one track over their
adjusted capacity, all with free tracks, at the pin edges of the
west-facing memories (row buffer A at x 35.4 um, gamma at x 187 um), the
same picture as run 026 with 6 edges. The goal of no overflow before
detailed routing is not met. ``doc/x8_layout.png`` shows this layout.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - Logic
     - 65,770
   * - Flops (13,147 scan flops, 4 synchronizer flops)
     - 13,151
   * - Hold buffers
     - 5,955
   * - Repair buffers and inverters
     - 4,262
   * - Clock tree buffers, memory clock drivers included
     - 1,160
   * - Spare cells (101 flops on the chains)
     - 861
   * - Port buffers
     - 287
   * - Clock gates
     - 280
   * - All, fill, taps and memories aside
     - 91,726

The hold buffers at FF by class (``scripts/hold_classes.tcl``): 3,017 on
scan links, 1,216 on register paths, 900 on memory inputs, 561 behind
input ports and 261 in mixed chains and other classes. The synthesized
netlist has 78,990 cells, and the cells fill 56.7% of the core with the
memories. The SLVT share is 11.0%.

Own checks
----------

::

    FULL SCAN PASS
    SCAN SHIFT PASS: 32 chains
    CLOCK TREE PASS: 0 over a limit, 0 not measured
    SLVT SHARE PASS: 11.0% of cells, limit 35%
    XPROP PASS: control outputs known from the end of reset to 171.0 ns, over a commit and 8 output beats
    XPROP PASS: control outputs known from the end of reset to 171.0 ns, over a commit and 8 output beats, ahb_hready tied to ahb_hreadyout

The four-state runs passed on the RTL at 8 lanes and on the layout netlist.
The full-scan check ran without the spare exception: all 13,248 scan
flops, the 101 spare flops among them, are on the 32 chains, and only the
4 reset synchronizer flops are off. The floorplan check passed 34 of 34
items, with 52.0% utilization at the floorplan and the longest chain at
422 flops (limit 450).

Power and function
------------------

Power on the workload at TT is 45.1 mW, of which 20.0 mW is the
specification's count of 2.5 mW a memory, 8.2 mW the memories' own model
and 16.9 mW logic and clock tree (clock tree 4.3 mW). The static drop is
1.07%. Both rest on the typical-only memory view and are estimates.

Coverage is 99.8% of lines and 99.2% of branches. Mutants: 29 of 30 and 20
of 20 in control logic, 27 of 30 by the bench alone. The survivor is a lost
reset of the exponential sum's done flag (``doc/verification.rst``). The
workload gives 287, 151 and 128 cycles a row and a GELU latency of 11.
