Runs
====

Each row is one run of the flow on the full design at LANES = 9 and 7.692 ns. Slack is at the slow corner (1.08 V, 125 C) with the grade's derates (1.11 late up to F7 and 1.113 from F8, 0.95 early) and 0.23 ns setup uncertainty, hold at the fast corner with 0.05 ns. Overflow is the global router's count of tracks over the adjusted capacity, and DRC the detailed router's violations. Area is the standard-cell area after the stage. Figures are the flow's own reports, not the sign-off command's, unless the row says so. Area from F2 on counts the tie cells that each tied pin now gets. Rows marked not kept had their log replaced by the next run before the figure was copied.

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
   * - F2
     - 65d09db
     - GDS, sign-off --only
     - +0.406
     - 0
     - +0.100
     - 10
     - 0
     - not kept
     - R2: cut resistance from the LEF, flow SDC with scan_en free
   * - F3
     - 65d09db
     - GDS, sign-off --only
     - +0.344
     - 0
     - +0.100
     - not kept
     - 0
     - not kept
     - R2: a tie cell for each load
   * - F4
     - 9e4abdf
     - GDS, sign-off --only
     - +0.340
     - 0
     - +0.100
     - 8
     - 0
     - not kept
     - R2: data slew built to 0.8 ns, trunks with narrow runs routed again
   * - F5
     - 42da657 with Metal3 at 0.15
     - GDS
     - +0.362
     - 0
     - +0.100
     - 2
     - 0
     - 3.06
     - R2: Metal2 at full global-route capacity
   * - F6
     - 42da657
     - GDS, whole sign-off
     - +0.273
     - 0
     - +0.100
     - 1
     - 0
     - 3.06
     - R2; R3 and R4 for whole sign-off runs 2 and 3 (SIGNOFF PASS)
   * - F7
     - 2eb0917 with Metal3 at 0.05
     - GDS
     - +0.195
     - 0
     - +0.100
     - 1
     - 0
     - not kept
     - R2: the one gcell over moved, settings of F6 kept
   * - F8
     - 523775b
     - GDS, sign-off --only
     - +0.549
     - 0
     - +0.100
     - 0
     - 0
     - not kept
     - R7: RTL with the energy floor (C3), late derate 1.113 (C2), chain 15 through a lockup latch (C1)
   * - F9
     - 577688c
     - GDS, own checks
     - +0.285
     - 0
     - +0.100
     - 1
     - 0
     - not kept
     - R6, R7: no 512x64 access between a read and its capture; the gcell over is back at the bank corner
   * - F10
     - 577688c with the ties of macro pins on the pin side
     - route
     - +0.255
     - 0
     - +0.100
     - 1
     - 0
     - 3.05
     - R7: tie placement, not kept
   * - F11
     - 577688c with the rows east of the bank corner blocked
     - route
     - +0.557
     - 0
     - +0.100
     - 0
     - 0
     - 3.04
     - R7: corner blockage; one trunk with 3.36 um below Metal4
   * - F12
     - f7ebb2c
     - GDS, whole sign-off
     - +0.557
     - 0
     - +0.100
     - 0
     - 0
     - 3.04
     - R7; R8 for sign-off runs 4a and 4b (record) and whole sign-off run 5 (release 1.0)
   * - F13
     - 001ca4e
     - GDS, own checks, sign-off record run 8 (stopped)
     - +0.40
     - 0
     - +0.10
     - 0
     - 0
     - 3.07
     - R12: the mended RTL on F12's die with F12's pins, a clock tree of buffers; SIGNOFF PASS in record run 9 (setup +0.322 ns, hold +0.048 ns) and release run 11

The commit messages from c041629 to f7ebb2c call F8, F9 and F12 flow runs 7, 8 and 9. Each run since F8 was built at 8 threads from synthesis, so that a later run repeats it exactly.

ECO eco1 on F12
---------------

ECO layouts (run record R9) start from F12's final database and change only the cells and nets of the alarm. WNS and hold are the flow's own at the end of the ECO stage, and area the standard-cell area with the ECO's cells. Layouts X2, X3, X5, X6, X8, X10 and X11 stopped in the stage or were replaced at once; R9 says why. The incremental global route reports overflow only before its own rerouting passes (31 on X14), so the overflow column gives no figure, and the detailed route's violations show the result.

.. list-table::
   :header-rows: 1
   :widths: 9 12 12 9 8 9 12 7 10 12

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
   * - X1
     - 23ab644 (draft)
     - netlist update
     - not reported
     - not reported
     - not reported
     - not reported
     - not reported
     - not reported
     - R9: the layout tool's own netlist update, not used
   * - X4
     - 23ab644 (draft)
     - GDS
     - +0.137
     - 0
     - -0.182
     - not reported
     - 0
     - not kept
     - R9: snapshot leaves loaded, hold lost
   * - X7
     - 23ab644 (draft)
     - GDS
     - +0.032
     - 0
     - +0.035
     - not reported
     - 0
     - not kept
     - R9: EVM_LIMIT compare spread over the die
   * - X9
     - 746ee22 (draft)
     - GDS, sign-off --only slack
     - +0.556
     - 0
     - +0.026
     - not reported
     - 0
     - not kept
     - R9: sign-off hold 0.015 ns; cross-clock hold 0.095 ns
   * - X12
     - d437730
     - GDS, own checks
     - +0.540
     - 0
     - +0.057
     - not reported
     - 0
     - not kept
     - R9: reuse by the layout's signatures, equivalence passes
   * - X14
     - 298b783
     - GDS, sign-off runs E1 and E2
     - +0.478
     - 0
     - +0.055
     - not reported
     - 0
     - 3.07
     - R9: E2 failed electrical (clock fanout and slew)
   * - X17
     - 3d1a1fe
     - GDS, sign-off runs E3 and E4
     - +0.543
     - 0
     - +0.065
     - not reported
     - 0
     - not kept
     - R9: E3 failed clocks (register clock slew); scan shift broken on two chains
   * - X18
     - 2c942c8
     - GDS, sign-off --only
     - +0.524
     - 0
     - +0.066
     - not reported
     - 0
     - not kept
     - R9: own clock check (skew 1.104 ns, slew 0.461 ns) and trunk check fail
   * - X19
     - 773b12c (draft)
     - GDS, side build
     - +0.557
     - 0
     - +0.050
     - not reported
     - 0
     - not kept
     - R9: a gate on a branch net of drive 1 made released registers 0.29 ns later; skew 0.627 ns (flow's report)
   * - X20
     - 773b12c (draft)
     - GDS, side build, own clock and trunk checks
     - +0.557
     - 0
     - +0.073
     - not reported
     - 0
     - not kept
     - R9: clock and trunk checks pass, skew 0.577 ns
   * - X21
     - 773b12c
     - GDS, own checks, sign-off runs E6 to E8
     - +0.557
     - 0
     - +0.069
     - not reported
     - 0
     - 3.07
     - R9: release 1.1, sign-off runs E6 and E7 (SIGNOFF PASS); E8 with release 1.2 (R10)
   * - X22
     - 001ca4e
     - GDS, own checks
     - +0.311
     - 0
     - +0.076
     - not reported
     - 0
     - 3.10
     - R12: the ECO on F13 with the new clk_cfg registers by their module's registers; every ECO check passes; SIGNOFF PASS in record run E11 (setup +0.237 ns, hold +0.030 ns) and release run E12

Derivative ssbv_lanes3
----------------------

Flow runs of the three-lane derivative (run record R10), built with ``make LEVEL=ssbv_lanes3`` at 8 threads from synthesis. Columns as for the block.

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
   * - L1
     - 5d0a754
     - GDS, own checks, sign-off runs S1 to S3
     - +0.409
     - 0
     - +0.100
     - 0
     - 0
     - 2.18
     - R10: first layout of the derivative; every own check and S1 (28 checks) pass; release 1.2, S3 from a clean clone (SIGNOFF PASS)
   * - L2
     - 001ca4e
     - GDS, own checks, sign-off record run S4
     - +0.54
     - 0
     - +0.10
     - 0
     - 0
     - 2.21
     - R12: the mended RTL on L1's die with L1's pins; SIGNOFF PASS in record run S4 (setup +0.418 ns, hold +0.054 ns) and release run S6

Fast grade ssbv_fast
--------------------

Flow runs of the fast grade (run record R11), built with ``make LEVEL=ssbv_fast`` at 8 threads from synthesis. Columns as for the block; the slack is the flow's at 6.51 ns. Development runs between I1 and A1 are listed in R11.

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
   * - B0
     - acca1c0, no bench patch yet
     - GDS
     - -0.179
     - -1.599
     - +0.100
     - 0
     - 0
     - not kept
     - R11: release 1.1's RTL on the fast grade's own layout; only the bank reads miss
   * - A3
     - ada416b
     - GDS, own checks, sign-off run T1
     - +0.164
     - 0
     - +0.100
     - 0
     - 0
     - 3.27
     - R11: every own check of the layout but the routed netlist's equivalence passes; T1 stopped, crossings failed on the reset synchronizer's copies
   * - A4
     - 966e29f
     - GDS, clock, route and bank-read checks
     - +0.047
     - 0
     - +0.099
     - 0
     - 0
     - not kept
     - R11: the frozen RTL, one reset second stage; skew 0.696 ns over the limit, built from a separate checkout
   * - A5
     - 450bb68
     - GDS, own checks
     - +0.180
     - 0
     - +0.100
     - 0
     - 0
     - not kept
     - R11: a small tree for each bank and its read registers; skew 0.432 ns; the pins not in release 1.0's order
   * - A6
     - f49d335
     - GDS, own checks, sign-off record run T2
     - +0.195
     - 0
     - +0.100
     - 0
     - 0
     - 3.25
     - R11: pins in release 1.0's order; SIGNOFF PASS in record run T2 (setup +0.113 ns, hold +0.042 ns) and in release run T3 from a clean clone
   * - A7
     - 001ca4e
     - GDS, own checks
     - +0.22
     - 0
     - +0.10
     - 0
     - 0
     - 3.30
     - R12: the mended RTL on A6's die with A6's pins; bank leads +0.174 to +0.204 ns
   * - A8
     - cf05557
     - GDS, own checks, hand-off set
     - +0.233
     - 0
     - +0.100
     - 0
     - 0
     - 3.30
     - R12: A7 again with each port buffer at its pin; hand-off port check within 2.9 ps, where A7's missed by 36 ps on scan_in[0]; SIGNOFF PASS in record run T4 (setup +0.234 ns, hold +0.038 ns) and release run T5
