Run 001: first synthesis and the choice of LANES
================================================

The whole RTL of commit c6fe840 was synthesized at the slow corner (SS,
LVT, RVT and SLVT allowed, registers kept, same polarity) once with
``LANES`` at 8 and once at 4, by the project's synthesis script with the
parameter overridden. Scan flops, the clock tree and hold buffers are not in
these counts.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
     - Estimated setup slack of clk
   * - 8
     - 79,276
     - 12,354
     - 13,444
     - 16.3%
     - -118 ps
   * - 4
     - 47,656
     - 8,500
     - 9,040
     - 15.3%
     - -18 ps

The plan estimated about 52,000 cells. Eight lanes come out 52% above it and
four lanes 8% below it, so ``LANES`` is 4. The lane units are the bulk of the
difference: one set of four lanes is about 7,500 cells, of which the GELU
lane is the largest at about 3,300.

At four lanes each stream beat takes two cycles, so every row figure
doubles, as the requirements accept. The locked throughput goals are the
8-lane figures (300, 160 and 128 cycles a row). They are listed as pending
against the restated 4-lane figures (600, 320 and 256), and the GELU latency
goal of 12 cycles stays as it is.

The estimated miss at 8 lanes came from the scalar unit's multiplier and the
configuration fields that fan out to every lane. At 4 lanes the scalar unit
path remains the worst, by 18 ps in the estimate, before any layout repair.
