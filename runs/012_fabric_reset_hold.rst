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

- A fabric reset alone holds a transfer of this slave that the reset cut
  or took, with ``ahb_hreadyout`` low. The flop ``held_reg`` marks it, and
  it ends with ERROR on the first edges after the release (S5). Every
  other data phase gets the zero-wait OKAY.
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

The first version held every data phase through a fabric reset alone, as
the plan's "``ahb_hreadyout`` is low while the slave is in reset" reads.
An independent review of the changed specification (review case S9) showed
that this keeps an IDLE transfer in wait states, which AHB-Lite does not
allow. At a legal power-up with both resets at their minimum lengths, the
core reset ends first, and the slave then held the master's reset IDLE for
six cycles. The review also showed that the hold is only safe while the
bus master keeps running through ``hrst_n``, and that the power-up rule
had no length. The slave now holds only transfers addressed to it, and the
specification states that ``hrst_n`` resets the fabric side only, and that
power-up, the end of scan test and any reset of the bus master assert both
resets together for at least 8 ``hclk`` cycles with both clocks running.

The specification (Merlin-NLU interface, section Resets) also states the
minimum reset length in scan test (2 edges), and that a pipeline stage's
clock gate opens only on an edge at which a beat enters it. The review
table has the change as cases S8 and S9.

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
     - 47,448, 8,503
   * - Placed cells
     - 56,552
     - 56,905
   * - Cell area (um2)
     - 8,318
     - 8,371
   * - Setup WNS, SS func (ps)
     - +18.3
     - +22.3
   * - Hold WNS, FF (ps)
     - +13.3
     - +14.4
   * - Crossings
     - 151
     - 152
   * - Global route overflow (tracks)
     - 5
     - 3

Not run here: the benches, coverage, mutants, gate-level runs, power, IR
drop, DRC and LVS. They run in the next clean ``make signoff``.
