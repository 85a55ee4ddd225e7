Runs
====

Each row is one run of the flow or of synthesis. A run that decided something has a record
of its own in this folder. Figures are at the slow corner (1.08 V, 125 C) unless a column
says otherwise. WNS and TNS are core_clk setup slack in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold (fast)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 2026-12-25-synth-m6
     - ddu_lane
     - synthesis, OUTER_MULTIPLIERS = 6
     - estimate met (0.08)
     - n/a
     - n/a
     - n/a
     - n/a
     - 22,016
     - 701,384
   * - 2026-12-25-synth-m3
     - ddu_lane
     - synthesis, OUTER_MULTIPLIERS = 3
     - estimate met (0.008)
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,580
     - 700,371
