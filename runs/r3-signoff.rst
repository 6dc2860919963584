R3: whole sign-off run 2 on flow run 6
======================================

Flow run 6 (commit 42da657) took the frozen RTL from synthesis to GDS with the changes of R2 and was signed off whole on commit 449c226, in a separate checkout with copies of the synthesized netlist, the final DEF and the GDS. The run took 77 minutes on 8 jobs beside other work and ended SIGNOFF FAIL: 28 checks passed, mutants stayed open (on the pending list), and record failed only because its pending row was still listed when the run wrote ``runs/signoff.csv`` for the first time. The row is now gone and the file is committed.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed            (lines 99.2%, branches 98.6%)
   PASS  equiv, rtl   6 of 6, 7 of 7                 (rtl: 979 of 74,208 points on 20,000 random cycles)
   PASS  electrical   19 of 19 items passed          (worst data slew 0.752 ns, slow corner)
   PASS  slack        30 of 30 items passed          (setup +0.172 ns, hold +0.054 ns)
   PASS  clocks       16 of 16 items passed          (register clock slew 133 ps at typical, limit 150)
   PASS  drc, lvs, antenna, routing, grid, ir        (IR drop 0.081% on VDD; extra DRC rules not run)
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed            (150.4 mW, workload, typical corner)
   OPEN  mutants      1 of 2 items passed            (all 60%, 18 of 30; control 90%)
   FAIL  record       pending row ssbv:record had nothing to hold
   SIGNOFF FAIL ssbv (not signed off): 28 passed; failed: record; open: mutants

Every timing figure of whole run 1 that had failed is now met. The worst setup path runs from the window's broadcast samples into lane 5's word register, and the worst hold path, 54 ps at the fast corner, into a capture ring macro's data input. The 0.1 ns of hold margin that the flow keeps on its own extraction leaves about 50 ps at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Whole run 1 (flow run 1)
     - Whole run 2 (flow run 6)
     - Limit
   * - Setup slack, slow corner
     - +0.057 ns
     - +0.172 ns
     - 0
   * - Hold slack, every corner and mode
     - -0.156 ns
     - +0.054 ns
     - 0
   * - Pins over the slew limit
     - 311
     - 0
     - 0
   * - Cell area, utilization
     - 3.02 mm2
     - 3.06 mm2, 67.0%
     -
   * - Power, workload
     - 149.7 mW
     - 150.4 mW
     -
   * - Checks passed
     - 24
     - 28
     - all

The project's own checks on the same layout (flow run 6): the routed-layout check passes in both modes (worst flow hold 0.100 ns in func and 0.079 ns in shift), equivalence of the routed netlist with the RTL passes (280 s), the scan shift of 256 bits through each of the 16 chains of the routed netlist passes, and the post-layout checks pass: insertion 2.550 ns, skew 0.448 ns over both trees and the macros, worst clock slew 0.234 ns at the slow corner (34 tree pins over the 0.2 ns build target), all 3,613 trunk nets on the rule and on Metal4 and Metal5, grid current at most 62.7% of the derated limit (VDD Metal1), and no TopMetal2 wide line closer than 10 um to another. Their bad inputs each fail as expected.

Open after this run: the mutant score, the scan chain balance (324 to 1,561 flops), and one global-route gcell at the east end of the north bank row, one track over its adjusted capacity, which the detailed router routes without violation.

.. image:: images/route_run6.png

.. image:: images/congestion_run6.png
