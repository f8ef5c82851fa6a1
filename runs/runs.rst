Runs
====

One line for each run that decided something. Slack figures are for
``clk`` at the slow corner. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Note
   * - 001
     - c6fe840
     - synthesis, LANES 8
     - -118 (estimate)
     -
     -
     -
     -
     - 13,444
     - 79,276 cells
   * - 001
     - c6fe840
     - synthesis, LANES 4
     - -18 (estimate)
     -
     -
     -
     -
     - 9,040
     - 47,656 cells; LANES set to 4
