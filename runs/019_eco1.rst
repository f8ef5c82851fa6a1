Run 019: ECO 1, the TABLE flag from spare cells
===============================================

Integration asked for a sticky flag in ``ERROR`` for gamma and beta writes
that the slave refuses, as a metal-only change on release 1.2. This record
covers the work tree from commit e98beb9 to 984e554: the function, the
script on release 1.2's routed database, the sign-off checks that need no
bench on that result, and the equivalence proofs. The clean rebuild and
the whole sign-off of release 1.3 are run 020.

The function
------------

The RTL patch adds bit 2 to the slave's ``error_reg``, and the layout
builds the same next state and read value from spare cells. The net names
on the left are those of release 1.2's routed database, which the script
finds from the registers and ports named in the middle column.

.. list-table::
   :header-rows: 1

   * - Patched RTL
     - Found from
     - Gates of ECO 1
   * - ``table_refused = data_phase_free & address_taken & ahb_hwrite & table_mapped & address_error``
     - ``table_write_reg`` D: AO21, then AND4 with the taken write
       (``_029331_``), the free data phase (``_019606_``, from ``held_reg``
       and ``check_reg``) and no address error (``_037016_``)
     - ``eco1_taken_n = NAND2(_029331_, _019606_)``,
       ``eco1_set = NOR2(eco1_taken_n, _037016_)``
   * - ``error_next[2] = error_reg[2] & ~(ERROR write & hwdata[2]) | table_refused``
     - the write strobe shared by ``error_reg[0]`` and ``[1]``
       (``_043891_``, AND5); ``ahb_hwdata[2]`` after its buffers
     - ``eco1_keep_n = AO21(_043891_, hwdata[2], QN)``,
       ``eco1_keep = INV(eco1_keep_n)``
   * - ``error_reg[2] <= hrst_n ? error_next[2] : 0``
     - the slave's ``rst_n`` (an INV of the reset that clears both flags)
     - ``eco1_next = OA21(eco1_set, eco1_keep, rst_n)`` into the spare
       flop's D
   * - ``read_value[2] = error_next[2]`` when ``ERROR`` is addressed
     - the two OR terms that decode ``ERROR`` for ``hrdata`` bit 1
       (``_028197_``, ``_019501_``); the AO32 in front of ``hrdata_reg[2]``
     - ``eco1_error_read = NOR2(_028197_, _019501_)``,
       ``eco1_read2 = AO21(eco1_error_read, eco1_next, _048286_)`` into the
       AO32's read value pin

The read takes the flop's D rather than ``error_next[2]``. The two differ
only in reset, where ``hrdata`` is cleared anyway, and in the set term,
which needs a write and so is 0 in a read's address phase.

Spares and wires
----------------

The script takes the ``hclk`` flop nearest to the two error flags, then
each gate from the nearest cluster that still has its type, measured from
the drivers of its inputs, and it connects each input to the nearest
buffered copy of its signal::

    spare spare_5_1_0_flop_hclk SDFHx1_ASAP7_75t_R cluster spare_5_1_0 at 105.81 37.66, input drivers within 1.5 um, loads within 1.2 um
    spare spare_5_1_0_1 NAND2x1_ASAP7_75t_R cluster spare_5_1_0 at 104.38 37.12, input drivers within 10.5 um, loads within 0.9 um
    spare spare_5_1_0_3 NOR2x1_ASAP7_75t_R cluster spare_5_1_0 at 105.03 36.85, input drivers within 9.6 um, loads within 1.5 um
    spare spare_5_1_0_8 AO21x1_ASAP7_75t_R cluster spare_5_1_0 at 106.70 37.40, input drivers within 41.0 um, loads within 0.9 um
    spare spare_5_1_0_5 INVx1_ASAP7_75t_R cluster spare_5_1_0 at 105.81 37.40, input drivers within 0.9 um, loads within 1.2 um
    spare spare_5_1_0_9 OA21x2_ASAP7_75t_R cluster spare_5_1_0 at 106.25 36.59, input drivers within 11.6 um, loads within 7.7 um
    spare spare_5_1_0_4 NOR2x1_ASAP7_75t_R cluster spare_5_1_0 at 104.76 36.59, input drivers within 14.2 um, loads within 9.2 um
    spare spare_5_1_1_8 AO21x1_ASAP7_75t_R cluster spare_5_1_1 at 113.45 37.12, input drivers within 23.7 um, loads within 22.6 um

The cluster ``spare_5_1_0`` lies about 8 um east of the error flags and has
every type but a second AO21, which comes from ``spare_5_1_1``, 8 um
further east. The first version tapped ``ahb_hwdata[2]`` at its input
buffer by the south edge, 62 um away; it now taps the slave's own buffer
of that bit, 41 um away. The script destroys the wires of the 19 nets whose
pins changed (the 8 new nets, 9 tapped nets and the tie nets of both
clusters) and routes them with the router's incremental mode, which took
under 3 seconds and left 0 violations. The router also moved 6 neighbours.
Wires by layer on the 25 nets that differ (``scripts/eco_wires.py``, first
version)::

    layer   nets  before um   after um
    M2        24       31.4       55.8
    M3        23       62.9       81.1
    M4        13       17.8       78.9
    M5         9        9.8       61.9
    M6         4        6.8       28.8

Sign-off on the first version
-----------------------------

The sign-off command ran every check that needs no bench on the first
version's layout and its reference synthesis (``--only`` with frozen,
equiv, rtl, structure, crossings, placement, routing, power, IR, slack,
clocks and the rest). All passed, and goals failed only for want of the
bench's figures::

    PASS  frozen       11 of 11 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 557 s
    PASS  rtl          7 of 7 items passed, 851 s

The frozen check found cells added, removed, moved and resized all 0 and 25
nets rerouted, with M8, M9, V7 and V8 unchanged. Setup stayed at +20.0 ps
(SS, func). Hold at FF fell from +14.2 to +13.3 ps in shift mode and from
+15.8 to +14.9 ps in func mode, on the same path from ``in_last`` as in
release 1.2. The path itself is unchanged. Its input delay counts from the
clock arrival of the register nearest the mean ``clk`` arrival, which moved
by 2 fs, and the timer took another register, 0.9 ps earlier::

    0.1213 ^ u_in_port.arr_x[12]$_DFF_P_/CLK          (release 1.2)
    0.1204 ^ g_lane[0].u_gelu_lane.x_4[8]$_DFF_P_/CLK  (ECO 1)

Equivalence
-----------

The equivalence tool proves release 1.2's routed netlist equal to its RTL in
18 s with the hints of its synthesis. The same job from the patched RTL to
the routed ECO netlist ended without an answer, once with the hints of the
patched RTL's synthesis (693 s) and once with release 1.2's (711 s)::

    diagnosis: 274 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 711 s

A job with the spare flop renamed after ``error_reg[2]`` was still
searching after 720 s and was stopped. Two proofs then passed: the patched
RTL against its own synthesized netlist in 18 s, and that netlist against
the routed ECO netlist in 72 s, both in the mode of the placed netlist's
job (``make eco1-equivalence``). A copy of the ECO netlist with the
``rst_n`` input of ``eco1_next`` tied high failed the second::

    Verdict: NOT-EQUIVALENT (exit 1)

Other checks
------------

The floorplan check read the patches of routed nets (``RECT`` after a
point) as absolute boxes, so on any routed DEF it found two phantom M7
shapes over the middle third. It now reads them relative to their point. On
the ECO's own database written as DEF, which keeps the routing
obstructions, it passes, and on a copy with one M7 wire added at x = 100
um it fails::

    FAIL  middle third M7: 1 of 4356 M7 shapes over x 65.52 to 131.04 um; routing blockage present

The four-state runs now read ``ERROR`` after the reset and require all 0.
On the ECO netlist with the flag's reset term tied high the read failed::

    ERROR: tests/xprop/merlin_nlu_xprop_tb.sv:103: ERROR reads 0000000X after the reset

The script's own queries stop it on a database whose slave differs. On a
copy of release 1.2's database with the AO21 in front of ``table_write_reg``
swapped for an OA21 of the same pins it made no connection::

    ECO FAIL: the D input of table_write_reg is not a AO21*

It does not, however, refuse a database that already carries ECO 1: there
its queries still succeed, and it would build a second flag from the next
spares. Its start is release 1.2's database, which make names.

The comparison of the ECO's abstract and pin file with release 1.2's
(``make eco1-views-compare``) failed on a copy of the pin file with one pin
moved::

    build/views/merlin_nlu_pins.tcl moved/merlin_nlu_pins.tcl differ: byte 105, line 2

Once, the Liberty check of the ECO views failed on ``ahb_hwdata[2]`` (model
25.3 ps, block -7.1 ps). The script had been changed while the checks ran,
and make rebuilt the ECO database between the views and their check. A
second run of the checks on one database passed at every corner.

Not checked here
----------------

The bench, coverage and mutants of the ECO configuration ran on the RTL
during this run (Merlin-NLU verification, section ECO 1). The bench on the
ECO netlist, DRC, LVS and the project's checks on the final version ran in
work-tree runs of the second version and in run 020, whose figures are
final. No test pattern generator was run, so the scan coverage of the
change is reasoned from its structure in the plan, not counted.
