R1: routed layout and whole sign-off run 1
==========================================

The clock tree, routing and finishing stages took the P1 placement to GDS (commit 3c77b7b). The first tree left ``clk_cfg`` 1.4 ns earlier than ``clk_core``, so buffers were added at the ``clk_cfg`` root until both means agreed within 60 ps. Sink clusters across a bank row gave 0.87 ns of clock slew, which a 0.2 ns sink slew limit cured. The flow's own figures after routing:

.. code-block:: text

   worst slack max 0.182
   worst slack min 0.074
   clock: insertion 2.381 ns, skew over both trees and macros 0.392 ns
   clock: worst register clock slew 0.195 ns, 0 pins over 0.2 ns
   [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run took 42 minutes and ended SIGNOFF FAIL, with 24 checks passed:

.. code-block:: text

   FAIL  slack        hold/func/fast_1p32V_m40C: -0.15643 ns, u_regs.read_address[3] to u_regs.stat_addr[1]; 179 of 52258 endpoints miss
   FAIL  electrical   slew/func/slow_1p08V_125C: 311 pins over; worst u_peak.group_held[0][2]/SCE 2.448 ns (at most 1)
   FAIL  mutants      60 % (at least 85), 18 of 30 caught
   FAIL  structure    constant outputs cfg_bresp[0], cfg_rresp[0]; unread input cfg_wstrb[3]
   FAIL  crossings    other/rst_core_n: rst_cfg_n matches no crossing that an earlier entry has not taken
   PASS  drc, lvs, ir, routing, antenna, gatesim, equiv, rtl, coverage, clocks, sdc, constrained, exceptions, power

The hold misses sit on register-file paths at the fast corner, which the flow repaired only at the slow corner with its own margin. The slew misses are on the scan enable tree, whose late branches were not repaired after routing. Both call for repair at the fast corner and on the enable tree in the routing stage. The mutant survivors sit in datapaths that the testbench checks only through decoded outcomes. Each miss is listed in signoff/pending.

.. image:: images/route_run1.png
