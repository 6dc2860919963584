R7: closure of the scan balance, the aging derate, silent windows and the global-route overflow
==============================================================================================

This record covers flow runs F8 to F12 (runs table). Each part gives the cause, the fix and the lines that show it. The whole sign-off run on F12 is run record R8.

Scan chains within 10% (review C1)
----------------------------------

The register side has 324 flops against 23,412 on ``clk_core``, so with every chain in one clock domain its chain could not reach the others' length. The register side's flops now head chain 15, which passes into ``clk_core`` flops through a lockup latch (``scan_lockup_15``, ``sg13g2_dllrq_1``, open while ``clk_cfg`` is low) on the clock net of the last ``clk_cfg`` flop. Chain 15 takes its ``clk_core`` flops from the strip under the register side. ``scan_in[15]`` is timed on ``clk_cfg`` and every scan output on ``clk_core``, and the sign-off configuration allows the one latch.

.. code-block:: text

   F6   check scan_balance  MISS  324 to 1561 flops (within 10%)
   F12  scan: chain 15 on clk_cfg then clk_core, 1488 flops
   F12  check scan_balance  ok    1488 to 1489 flops (within 10%)
   F12  SCAN PASS: 16 chains, 256 bits each
   F12  scan-shift: PASS in 1s, 23811 flops on 16 chains (build/ssbv/checks/6_final.v)

The floorplan check follows each chain through the latch and fails a chain that changes clock anywhere else, or that passes a latch not on the clock net of the flop before it. On F8 the sign-off's structure check passed with the latch listed, and crossings passed.

Stacked aging derate (review C2)
--------------------------------

The grade's constraints now give a late derate of 1.113 (1.05 x 1.06) on cells and nets and keep 0.95 early, and the constraint file says how the figure is formed. The flow's setup slack at the slow corner after routing was +0.549 ns on F8 and +0.557 ns on F12. The sign-off's slack at every corner and mode is in R8.

Silent windows (review C3)
--------------------------

With digital silence the detection limit *thr* x (*E* >> 8) was 0, so every window detected, and the all-zero decode passed the CRC. Run ``missing`` now ends with a sweep of zeros and a sweep of one-LSB noise. On the RTL before the change it failed:

.. code-block:: text

   [234911] ERROR PSS report 050a0000 (hypothesis 0, window 3338) that the model does not send
   [238599] ERROR SNAP_DROPS at 0110 reads 00000002, expected 00000000 (mask ffffffff)
   BENCH FAIL 69 errors in test missing, first: PSS report 050a0000 (hypothesis 0, window 3338) that the model does not send

A window now detects only at *E* >= 4,096 with a metric strictly above the limit, and a record with zero reference power reports CRC fail. The specification, the decode model and the RTL changed together. On the changed RTL:

.. code-block:: text

   [256251] sweep 3: 0 records, 256 windows, 4608 correlations
   [273615] sweep 4: 0 records, 256 windows, 4608 correlations
   [273615] one-LSB sweep: window energy 0 to 76
   BENCH PASS

Both sweeps close on the timer with SNAP_MISSING 0x0F and no report or record. Not covered: the two halves of the rule cannot be told apart by these sweeps (a silent window is below the floor and has a metric of 0), and no run decodes with zero reference power, since silence no longer makes a peak.

Global-route overflow
---------------------

F6, F7 and F9 left one gcell one track over at the end of global routing, and F8 none. On F6 and F9 it was the same gcell (F7, with 5% of Metal3 held back, moved it to the window region), (2692.8, 1015.2) to (2700.0, 1022.4) um, at the north-east corner of the last bank of the north row (lane 4). The bank's signal pins run to 1 um from that corner, the gcell lies three quarters over the macro, whose obstruction leaves Metal3 only the tracks above its top edge, and the overflow was on Metal3. The 13 nets of F9 there ran from cells north of the bank to cells in the first rows east of its halo, or to cells south-east of the bank where the south row has no fifth bank, and one was the tie of the corner pin ``A_BIST_DIN[31]``, placed in the rows east of the halo.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Change
     - Gcell edges over
     - Setup at route (ns)
   * - F6
     - Metal3 held back 10% (F5 15%, F7 5%)
     - 1
     - +0.273
   * - F9
     - new chains and RTL, settings of F6
     - 1
     - +0.285
   * - F10
     - ties of macro pins moved past the halo on the pin side
     - 1
     - +0.255
   * - F11
     - hard placement blockage over the first 40 um of rows east of the bank's halo, from the bank's south edge to the top of its halo
     - 0
     - +0.557
   * - F12
     - as F11, with the trunk mending below
     - 0
     - +0.557

F11's blockage is in the floorplan script, and ``signoff/pending`` no longer lists the overflow. The global router's tightest area on F12 is at 120% of what detailed routing can fill, so the margin at the macro corners is still thin.

Trunk rule on F8 to F12
-----------------------

The trunk check failed on F8 (one net) and F9 (four nets) on default-width patches where a trunk steps over by a track on Metal5. The router joins the two wide runs there with patches of the default width, which left seams of 0.075 um at 0.3 um width. A narrow piece now passes as a jog patch when its part outside the net's own wide shapes fits within one pitch of its layer both ways. A narrow bridge of 0.49 um on F9 (0.79 um outside the wide wire) still failed, as does the self-test's 2 um piece. F11 had one trunk with 3.36 um of Metal1 to Metal3 before a pin. Routed again alone, that net kept to both rules, so the route stage's trunk mending now also takes a trunk with a run below Metal4 over 3 um. On F12 one net was routed again and the check passed:

.. code-block:: text

   route: 1 trunk nets with narrow or low runs routed again
   trunks: 2648 narrow patches within a pitch of their net's own wide wire
   PASS trunks: 4232 nets on the trunk rule and Metal4 to Metal5

Grid current from the sign-off's analysis
-----------------------------------------

The grid current check reads each resistor's current at the workload from the sign-off's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in place of a uniform toggle rate, and holds wire pieces and via arrays to 80% of the technology LEF's limits. On F6 with the IR output of whole sign-off run 3 (150.4 mW) the worst use was 25.0% of the derated limit (VSS Metal1, inside a cell-pin tab), against 62.7% with the uniform rate. The IR analysis takes about 25 minutes, so ``make signoff`` runs the check after the whole run on that run's output. The figure on F12 is in R8.

Testbench
---------

The bench with the silent sweeps, four runs from random start states (seeds 7, 8, 4 and 9), shorter sweeps and bank loads, and the weak-PBCH decodes in ``two_ssb`` passed all twelve runs and the coverage check on the RTL of F12 (``signoff run signoff/ssbv.toml --only lock,design,bench,coverage,mutants -j 4``). The mutant check caught 28 of 30 and 20 of 20 (four control mutants proved equivalent); mutants 12, 19 and 22 are each caught by three decodes, and mutants 9 and 25 survive for the reasons in the test plan. The sign-off's ``rtl_simulation_s`` was 31.1 s in that run, with four runs in parallel on the shared machine. The bench's time was not brought under 30 s on a busy machine: with eight busy loops on the shared machine the twelve runs took 28 to 42 s before the weak-PBCH case was added, which adds about 2 to 4 s.

What was not run
----------------

The kit's extra DRC rules ran in part on F6 and did not run to the end on F12 (R8). The clock gates drive up to 37.7 fF on F12, three of them over the 30 fF that the plan allows a gate of drive 1 before a buffer; no check holds them to it.
