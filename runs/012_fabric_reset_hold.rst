Run 012: the fabric reset holds the bus again
=============================================

Release 1.0 made the AHB slave a default slave throughout its reset (review
case S7). That cured the unknown AHB outputs after power-up on a lone bus,
but a transfer cut or taken by a fabric reset then ended with ERROR during
the reset, where review case S5 has it end after the release, and
``ahb_hreadyout`` was high in reset, where the plan holds it low. This run
brings both back without the unknown state.

Cause
-----

Carrying a transfer past a fabric reset needs one flop that the fabric
reset does not clear. On a lone bus (``ahb_hready`` tied to
``ahb_hreadyout``) nothing loads that flop while the slave holds
``ahb_hreadyout`` low, so after power-up it keeps whatever it powered up
with. Only another reset can give it a value, and at power-up both resets
are asserted. The slave therefore now reads the core reset on ``hclk``:
a core flag (``core_running_reg``, cleared by the core reset) passes a
two-flop synchronizer (``u_core_reset_to_fabric``).

- A fabric reset alone holds the bus. The flop ``held_reg`` marks a
  transfer of this slave that the reset cut or took, and that transfer
  ends with ERROR on the first edges after the release (S5).
- While the core reset is seen as well, the slave answers as a default
  slave, ends a held transfer with ERROR at once and clears ``held_reg``.
  This state depends on no flop from before the reset, so the four-state
  run from all X resolves within three ``hclk`` edges.

A first version took the synchronized core reset itself across to
``hclk``. The sign-off crossing check then failed, because the reset
synchronizer's output reached a second domain::

    FAIL  crossings    8 of 9 items passed, 260 s
            fail reset/rst_n: rst_n reaches g_lane[0].u_exp_lane.g_gate[0].u_gate.u_gate.ENA, which is no flip-flop, ... and 435 more

Crossing from a core register instead keeps the synchronized reset inside
``clk``, and the check passed with a new synchroniser entry for
``core_running_reg``.

The specification (Merlin-NLU interface, section Resets) states the new
rule, that both resets are asserted together at power-up, the minimum
reset length in scan test (2 edges), and that every pipeline stage's clock
gate stays closed from the end of a reset until a beat enters it. The
review table has the change as case S8.

Results
-------

The layout was rebuilt from synthesis to GDS in the working tree of this
change, and the sign-off command ran every logic, layout and timing check
on it (``--only`` without the benches, power and the decks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 011)
     - Run 012
   * - Synthesized cells, registers
     - 47,623, 8,499
     - 47,345, 8,503
   * - Placed cells
     - 56,552
     - 56,622
   * - Cell area (um2)
     - 8,318
     - 8,339
   * - Setup WNS, SS func (ps)
     - +18.3
     - +21.4
   * - Hold WNS, FF (ps)
     - +13.3
     - +14.6
   * - Crossings
     - 151
     - 152
   * - Global route overflow (tracks)
     - 5
     - 7

Not run here: the benches, coverage, mutants, gate-level runs, power, IR
drop, DRC and LVS. They run in the next clean ``make signoff``.
