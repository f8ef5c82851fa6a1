Run 046: make signoff with the release bars, releases 1.5, 2.2 and 2.3
======================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
795da78, placed beside the locked limits so that the lock check compared
them, with an empty build folder. Every sign-off run was a run of the
release bars, so the verdict below is the release verdict as well. The
eight-lane block's run had a lock of its own, and the 4-lane block and the
grade took turns on the other::

    ==== x4: exit 0 after 45 minutes
    SIGNOFF PASS merlin_nlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ==== x8: exit 0 after 69 minutes
    SIGNOFF PASS merlin_nlu_x8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ==== x8-1100: exit 0 after 112 minutes
    SIGNOFF PASS merlin_nlu_x8_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ==== last: exit 0 after 112 minutes
    build/flow/synth/merlin_nlu.v: OK
    build/flow/results/asap7/merlin_nlu/base/6_final.def: OK
    build/x8/synth/merlin_nlu_x8.v: OK
    build/x8/flow/results/asap7/merlin_nlu_x8/base/6_final.def: OK
    build/x8_1100/synth/merlin_nlu_x8_1100.v: OK
    build/x8_1100/flow/results/asap7/merlin_nlu_x8_1100/base/6_final.def: OK
    pin file equal to /work/rel23/build/x8/views/merlin_nlu_x8_pins.tcl: 358 pins

The six released md5 sums matched, so the clean clone rebuilt the
synthesized netlists and the routed DEFs of run 045 to the digit. Every own
check passed on each block: full scan, the synchronizer pairs (10 of 10
whole on each), scan shift through every chain, the clock report, the SLVT
share, the four-state runs, the extra benches on both netlists (the new
reset-entry bench among them), the floorplan check, the Liberty models
against the block, the pin bands, the fresh read of the views and the
spare report, and the grade's pin file equal to the eight-lane block's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 8 lanes
     - Grade (0.909 ns)
   * - Setup slack SS / TT / FF, ``func`` (ps)
     - +28.6 / +214.9 / +297.8
     - +26.8 / +191.9 / +273.4
     - +15.1 / +153.6 / +219.4
   * - Hold slack SS / TT / FF, ``func`` (ps)
     - +41.3 / +29.2 / +14.6
     - +5.0 / +6.2 / +2.5
     - +28.3 / +19.8 / +12.0
   * - Hold slack at FF, ``shift`` (ps)
     - +13.3
     - +2.4
     - +12.0
   * - ``clk`` insertion and skew, our clock report (ps)
     - 281.2 and 61.7
     - 324.5 and 60.0
     - 319.3 and 66.5
   * - Static drop (estimate)
     - 1.06%
     - 1.00%
     - 1.22%
   * - Workload power at TT (estimate)
     - 35.5 mW
     - 44.8 mW
     - 47.0 mW at 1.1 GHz
   * - Placed and synthesized cells
     - 54,607 and 47,355
     - 89,026 and 79,390
     - 93,091 and 83,312
   * - Coverage, lines and branches
     - 99.6% and 99.5%
     - 99.8% and 99.2%
     - 99.8% and 99.2%
   * - Mutants by the main bench alone, all and control
     - 29 of 30 and 17 of 20
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - Peak memory of the sign-off run
     - 11.7 GB
     - 17.4 GB
     - 17.6 GB

The eight-lane block's least hold slack is on two AHB write-data inputs
into the gamma memory's write data register, in both modes::

    slack  min  hold  0.002445  u_nlu.u_gamma_beta.u_sram_gamma.wdata_reg[30]$_DFF_P_/D  ahb_hwdata[30]

It meets the limit of 0, with less margin than release 2.0's +10.6 ps,
and is listed as an open item. The grade's faults check caught its three
deliberate test bugs, and its record check held all 21 figures within 2%
of ``runs/signoff.csv``. The grade's mutants by the main bench are one
more than in release 2.1 (run 044), because sign-off proved mutant 3
equivalent this time. At 4 lanes the model arc that differs most
from the block is ``in_valid``'s hold against ``clk`` (model 108.31 ps,
block 102.51 ps), within the 10 ps limit.

Not run
-------

The capture test of the ``TABLE`` flop (``make scan-capture``) needs the
net on that flop's output, which synthesis names, so ``make signoff`` does
not run it at 4 lanes. Run by hand afterwards on this run's 4-lane layout,
with the net read from the layout netlist (``u_ahb_regs.error_reg[2]``,
output ``_000035_``), it ended ``SCAN CAPTURE PASS: 4 cases``. No separate
run without the release bars was made.
