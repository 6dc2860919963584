Runs
====

Each row is one run of the flow on the full design at LANES = 9 and 7.692 ns. Slack is at the slow corner (1.08 V, 125 C) with the grade's derates (1.11 late, 0.95 early) and 0.23 ns setup uncertainty, hold at the fast corner with 0.05 ns. Overflow is the global router's count of tracks over the adjusted capacity, and DRC the detailed router's violations. Area is the standard-cell area after the stage. Figures are the flow's own reports, not the sign-off command's, unless the row says so.

.. list-table::
   :header-rows: 1
   :widths: 9 10 12 9 8 9 12 7 10 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - P1
     - 11ae60b
     - placement
     - +0.307
     - 0
     -
     -
     -
     - 2.92
     - Synthesis and placement, first full run
   * - R1
     - 3c77b7b
     - GDS, whole sign-off
     - +0.057
     - 0
     - -0.156
     - 163
     - 0
     - 3.02
     - Routed layout and whole sign-off run 1
