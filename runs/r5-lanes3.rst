R5: floorplan and placement at LANES = 3
=======================================

Design review finding R12 says that at LANES = 7 or fewer a 2:1 outline at 62% is narrower than the ring row. The floorplan script already takes the larger of the 2:1 width and the ring row with its halos. This run checks that rule at LANES = 3, from synthesis to placement, on the RTL of commit 523775b with the flow changes that pass LANES to synthesis and place only the banks that exist. It ran as ``make LANES=3 THREADS=4 place check-floorplan`` in the build folder ``build/ssbv_lanes3``. Clock tree, routing and sign-off were not run.

The first placement stopped at the seed step, whose loop still counted nine banks:

.. code-block:: text

   Error: place.tcl, 9 regions: g_lane[3]. of RM_IHPSG13_1P_256x32_c2_bm_bist matches 0 macros

The seed script now takes the lane count and the split into north and south rows from the region script, as the floorplan does, and the second placement ran through.

Outline
-------

At LANES = 3 the cells take 1.94 mm2 with every flop at the scan-flop area and the eight macros take 0.90 mm2, so 62% asks for a core of 4.58 mm2. A 2:1 core of that area would be 3,027 um wide, which is 311 um short of the ring row with its halos (4 x 784.48 + 5 x 40 = 3,338 um). The ring row therefore sets the width.

.. code-block:: text

   outline: die 3378.24 x 1542.24 um, core 3337.92 x 1519.56 um, cells 1941012 um2, macros 898978 um2
   outline: width from the ring row, 2:1 width 3026.76 um, ring row 3337.92 um
   floorplan: 2 channels under 40.0 um blocked softly
   floorplan: 18507 flops swapped to scan flops
   floorplan: utilization 56.0% of the core after the scan swap

At that width the area for 62% would give a core only 1,372 um high, an aspect of 2.43. The script holds the aspect at 2.2 at most, so the height comes from the width (3,338 / 2.2 = 1,517 um, rounded up to 402 rows) and the core starts at 56.0% instead of 62%. With the ring row as wide as it is, no outline at LANES = 3 meets both the 62% target and the aspect limit.

The banks keep the plan's five columns from the west end of the bank rows. As in the RTL, the first (LANES + 1) / 2 lanes form the north row, so banks 0 and 1 sit in the north row (MX) and bank 2 sits under bank 0 in the south row (R0). The eastern columns are left to logic.

Results
-------

The LANES = 9 column is flow run F8. A LANES = 9 build with the changed scripts gave the same netlist and byte-identical DEF files after floorplan, power grid and placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 9 (flow run F8)
     - LANES = 3
   * - Cells after synthesis, registers
     - 147,070, 23,737
     - 95,623, 18,507
   * - Macros
     - 14
     - 8
   * - Core (um)
     - 3,559.68 x 1,780.38
     - 3,337.92 x 1,519.56
   * - Die (um), area (mm2)
     - 3,600.00 x 1,803.06, 6.49
     - 3,378.24 x 1,542.24, 5.21
   * - Width set by
     - 2:1 (3,559 um)
     - ring row (3,338 um)
   * - Utilization after the scan swap
     - 62.0%
     - 56.0%
   * - Instances after placement
     - 171,606
     - 109,010
   * - Utilization after placement (legalizer)
     - 65.7%
     - 58.8%
   * - Buffers added by repair
     - 2,014
     - 892
   * - Worst setup slack at placement (ns)
     - +0.182
     - +0.390
   * - Total negative slack (ns)
     - 0
     - 0
   * - Scan chains, flops per chain
     - 16, 1,483 to 1,484
     - 16, 1,156 to 1,157

Timing is the flow's estimate after placement at the slow corner with the grade's derates. At LANES = 3 the worst paths stay inside the lanes (lane 2's rotation stage into its accumulators, +0.390 ns, and lane 0's bank read register into its word register, +0.421 ns). The report of slew, capacitance and fanout violators is empty. The placement is legal: the legalizer's own check in the placement step raised nothing, and a second ``check_placement`` on the written DEF found no fault and no unplaced instance.

Floorplan check
---------------

The floorplan check expects LANES + 5 macros, since the plan has one bank for each lane. All other targets are unchanged.

.. code-block:: text

   check outline_area           ok    die 3378.24 x 1542.24 um, 5210057 um2 (at most 6,540,000)
   check aspect                 ok    width over height 2.19 (1.8 to 2.2, long axis east-west)
   check ring_row_width         ok    core 3338 um wide, ring row with halos 3338 um
   check utilization            MISS  56.0% after the scan swap (62 +- 2)
   check macro_count            ok    8 macros (8)
   check scan_balance           ok    1156 to 1157 flops (within 10%)
   FAIL: 1 floorplan and scan targets missed

Every other target (macro orientation, fixing, overlap and keep-out, pin sides, routing layers, chain structure, coverage and the shift enable tree) was met. The utilization miss is the one expected above and is not listed as open, because the 62% target belongs to the LANES = 9 outline. The check was also run against this layout with LANES = 9 and failed on the macro count (8 against 14), as it should.

What was not checked
--------------------

- Nothing beyond placement was run at LANES = 3, so the power grid was built but not checked, and clock tree, routing, the early sign-off run and the layout checks are open.
- The placed picture (``runs/images/lanes3_place_units.png``, copied from ``build/ssbv_lanes3/4_place_units.png``) shows lanes 0 to 2 drawn east of their banks toward the middle of the die rather than against their pin edges, and the window in the north-west corner above the front end. No check measures this, and it was not examined further.
- LANES values other than 3 and 9 were not built.
