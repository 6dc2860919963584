R10: the three-lane derivative
==============================

Release 1.2 is ``ssbv_lanes3``, release 1.1's function at LANES = 3 as a layout of its own (SSB verifier specification, Release 1.2 derivative). This record covers its sources, its floorplan and flow run L1, the project's own checks on L1, the sign-off record run and the kit's extra DRC rules on L1. Everything ran with ``make LEVEL=ssbv_lanes3`` at 8 threads in ``build/ssbv_lanes3``, on the stage scripts of commit 47590db and the derivative's patch of commit 5d0a754, which later commits up to this record leave unchanged.

Sources and bench
-----------------

Make writes the derivative's sources from the released RTL, testbench and model with the ``eco1`` patch and ``derivative/lanes3.patch``, and its design file sets ``SSBV_LANES`` to 3. Synthesis gives 96,489 cells, 18,755 of them registers, and 8 macros. The equivalence check proves that netlist equal to the derivative's RTL in 36 s, and fails on it against release 1.1's nine-lane RTL, where ``g_lane[3]``'s bank has no partner:

.. code-block:: text

   equiv: PASS in 36s, build/ssbv_lanes3/1_synth.v against the RTL
   Verdict: INCONCLUSIVE (exit 2): unmatched-free-variables box g_lane[3].u_lane.u_bank.u_macro of type cell:RM_IHPSG13_1P_256x32_c2_bm_bist has no partner
   equiv: FAIL: no answer after 1s

The synthesis and equivalence scripts read the design file's defines since commit 497edc5. After that change, synthesis of the block and of the ECO wrote the same netlists as before byte for byte (sha256 47f2d3a2 and 0df5b8a7), the block's floorplan stage the same database (c84fe764) after the floorplan scripts took their figures from the level, and the block's placement the same database (1fbe77ff) after the seeds moved into the plan file. Every later stage of releases 1.0 and 1.1 reads only these, so neither layout was built again.

The bench check of ``signoff run signoff/ssbv_lanes3.toml --only lock,design,bench,coverage,mutants -j 4`` passed all twelve runs (``rtl_simulation_s`` 33.1 s), with ``hyp_per_window`` 6, forward latency 3, PSS latency 41 and decode time 13,780 cycles. Coverage reached 99.57% of lines (2,798 of 2,810) and 99.12% of branches (1,357 of 1,369). The mutant check caught 30 of 30 (one more proved equivalent, one set aside by rule) and 20 of 20 control mutants (four more proved equivalent), so no mutant survives on the derivative.

Floorplan
---------

The cells take 1.97 mm2 with every flop at the scan-flop area and the eight macros 0.90 mm2, so 62% asks for a core of 4.62 mm2, 3,040 x 1,520 um at 2:1. On R5 the ring row (3,338 um with its halos) set the width and the core started at 56%. The derivative therefore stands the ring as two rows of two, 1,689 um wide with its halos, and the outline is the 2:1 one:

.. code-block:: text

   outline: die 3080.64 x 1546.02 um, core 3040.32 x 1523.34 um, cells 1965632 um2, macros 898978 um2
   outline: width from 2:1, 2:1 width 3039.85 um, ring fit 1688.96 um (2 columns)
   floorplan: 0 channels under 40.0 um blocked softly
   floorplan: 18755 flops swapped to scan flops
   floorplan: utilization 61.9% of the core after the scan swap

The die is 4,762,731 um2 (aspect 1.99) against the specification's 4,850,000 um2. The arrangement follows the data. Samples enter on the west edge, so the front end takes a column of 640 um at the west end, HB1 at its south end, where the ring's write path starts. The ring block stands east of it on the south edge: the lower row in MX with its pins north, the upper row in R0 with its pins south, and 16 rows of capture channel between their halos, which hold the capture unit and the ties and repeaters of the ring's buses. HB1 reaches the channel from its west end and the FFT from its east end. The three banks sit above the ring block at its west end, banks 0 and 1 side by side in the north row in MX with 40.32 um between them, and bank 2 under bank 0 in R0, each lane against its bank's pin edge, so the window's broadcast runs east from the front end to three lanes within 1 mm. The decode chain takes the east half: the FFT on the south-east beside the channel's east end and under the work buffer, which stands in the north-east corner in R0 with its pins south, the PBCH unit north of the peak tracker, and the report unit at the east pins. The register file sits under the north pin group, at 52% to 65% of the width. The unit picture below shows L1 as routed.

.. image:: images/lanes3_l1_units.png

Each unit is a colour (front end and window light yellow, ingress cyan, HB2 purple, HB1 orange, capture yellow, lanes green, peak tracker lime, FFT blue, PBCH magenta, report lavender, register file teal), SRAMs grey, top-level cells red. The picture is ``build/ssbv_lanes3/6_final_units.png``, written by ``flow/layout_picture.tcl``.

The arrangement was judged at placement, on the unit picture of L1's placed layout below, before the clock tree and routing ran. Every unit sits in its region and the lanes against their banks, so the run went on.

.. image:: images/lanes3_l1_place_units.png

At placement the cells took 63.7% of the core for global placement and 65.6% after legalization, with a setup slack of +0.225 ns, and the global route of L1 ended with no overfull gcell after 14,744 tracks over on its first routes (8,807 gcell edges, mostly in the channel and around the bank corners), 26 and 8 on the next passes and none at the end. The congestion picture of that final route is blank but for the macros, and is committed as ``runs/images/lanes3_l1_congestion.png`` (``flow/congestion_map.py``).

Flow run L1
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (slow)
     - Hold (fast)
   * - Placement
     - +0.225 ns
     -
   * - Clock tree
     - +0.700 ns
     - +0.100 ns
   * - Routing and finishing
     - +0.409 ns
     - +0.100 ns

The clock tree put 11 buffers ahead of the ``clk_cfg`` tree and 3,352 trunk nets on the trunk rule. After routing the flow's own clock report gives an insertion of 2.179 ns, a skew of 0.367 ns over both trees and the macros, a worst register clock slew of 0.187 ns and a heaviest clock-gate load of 27.6 fF, all at the slow corner. The detailed route ended with no violation and no antenna violation. The 16 scan chains hold 1,172 to 1,173 flops, with ``scan_lockup_15`` the one lockup latch.

The worst setup path runs from lane 1's bank read register through the tap multiplier to its word register (``g_lane[1].u_lane.bank_rdata[11]`` to ``word_i[21]``, +0.409 ns). It is the path that synthesis named as latest for the block too. Lane 1 sits 1.2 mm from the front end but its bank is against it, so nothing was changed. The next groups are the FFT butterfly (+0.496 ns) and a polar decoder lane (+0.56 ns). The tightest hold is 0.10 ns at several ``clk_core`` endpoints (the flow's hold margin), and 0.11 ns at ``u_regs.write_ready`` on ``clk_cfg``.

Own checks on L1
----------------

Every own check of release 1.1 ran on L1 (``make LEVEL=ssbv_lanes3 check-floorplan check-floorplan-selftest check-route layout-checks layout-checks-selftest cross-hold cross-hold-selftest equiv scan-shift four-state``, then ``handoff handoff-check handoff-selftest``), and each passed:

.. code-block:: text

   PASS: floorplan and scan targets met, 0 listed as open in signoff/pending
   PASS check-floorplan-selftest: the macro count, ring fit and outline bound of ssbv_lanes3 each fail on a bad input
   PASS check_route func
   PASS check_route shift
   PASS trunks: 3352 nets on the trunk rule and Metal4 to Metal5
   PASS insertion slow_1p08V_125C func: 2.179 ns (at most 3.00)
   PASS skew slow_1p08V_125C func: 0.367 ns over both trees and the macros (at most 0.60)
   PASS slew slow_1p08V_125C func: worst 0.244 ns over 32694 clock network pins, 0 over 0.40 ns
   PASS clocks: every corner and mode
   PASS tm2: no wide TopMetal2 line within 5 um of another over more than 50 um
   PASS cross-hold clk_core to clk_cfg: 67 endpoints, worst hold slack 0.154 ns at u_regs.searching_seen$_DFF_P_/D, 0 under 0.100 ns
   PASS cross-hold clk_cfg to clk_core: 505 endpoints, worst hold slack 0.153 ns at u_regs.bank_lane[1]$_DFFE_PP_/D, 0 under 0.100 ns
   PASS selftest cross-hold: fails on a raised allowance and on missing parasitics
   PASS layout-checks-selftest
   equiv: PASS in 145s, build/ssbv_lanes3/checks/6_final.v against the RTL
   scan-shift: PASS in 1s, 18755 flops on 16 chains (build/ssbv_lanes3/checks/6_final.v)
   four-state: PASS in 0s (RTL)

The skew is 0.265 ns at the typical corner and 0.212 ns at the fast one, and the worst clock-network slew 0.224 and 0.213 ns. The floorplan self-test's bad inputs gave ``macro_count MISS 7 macros (8)``, ``ring_fit MISS core 1000.00 um wide, 2 ring macros a row with halos 1688.96 um``, ``outline_area MISS ... (at most 1000000 ...)`` and, in the routed-layout check, ``macros MISS 7 macros (8)``. The hand-off set was built in ``build/handoff_lanes3`` and its port check and bad inputs passed (Integrating the SSB verifier, Release 1.2).

One picture failed on L1 and was mended. The router writes no congestion report when its final route has no overfull gcell, and the congestion picture stopped on the missing file. It now reads the routing log in that case, draws no overfull gcell only when the log's final table shows no overflow, and fails otherwise (seen on a copy of the log with 3 tracks over).

Sign-off record run S1
----------------------

The derivative's figures were recorded with every check but ``drc``, which applies the kit's extra rules outside a release run and was run alone afterwards (below): ``signoff run signoff/ssbv_lanes3.toml --record --only lock,design,...,record -j 10`` on L1 (sign-off run S1, 55 minutes). It wrote 20 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 455 s
   PASS  clocks       16 of 16 items passed, 892 s
   PASS  lvs          11 of 11 items passed, 1440 s
   PASS  power        4 of 4 items passed, 2210 s
   PASS  ir           2 of 2 items passed, 2800 s
   PASS  rtl          7 of 7 items passed, 2832 s
   PASS  gatesim      24 of 24 items passed, 3257 s
   PASS  mutants      2 of 2 items passed, 3271 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL ssbv_lanes3 (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

Setup slack is +0.342 ns at the slow corner on the same lane 1 path as the flow's, hold +0.054 ns at the fast corner (``u_capture.write_word[46]`` into ring macro 3's data pin), power 89.96 mW on the workload at the typical corner, and the static IR drop 0.062% on VDD and 0.055% on VSS. The sign-off's register clock slew is 123.1 ps at the typical corner against 150 ps. The grid current check on S1's IR analysis passed with 23.1% of the derated limit on VDD and 22.3% on VSS (both Metal1), and its bad inputs failed as they must (``make LEVEL=ssbv_lanes3 check-current current-selftest CURRENT_IR=build/signoff/ssbv_lanes3_record``). The RTL comparison left 479 of 58,344 compare points (squares in the lanes' segment power) to 20,000 random cycles, as it does on the block.

Extra DRC rules on L1
---------------------

After S1, the DRC check with the kit's extra rules ran alone on L1, with nothing else heavy on the machine (``signoff run signoff/ssbv_lanes3.toml --only drc -j 10 --out build/signoff/lanes3_drc_extra``). It ended after 3,791 s with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3791 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

As on X21 (R9), the deck item reads ``ran 862 KLayout rules``, each group ran as one KLayout process on one core, the times come from a sample every 15 s, and the time of a single rule inside a group is not known because the deck's log goes to ``/dev/null``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 12 10 16

   * - Group
     - Rules
     - Start
     - End
     - Peak
     - Markers
   * - Extra 0
     - 179 front-end rules
     - 22:19:40
     - 23:17:16
     - 6.8 GB
     - 0
   * - Extra 1
     - LU.a
     - 22:19:40
     - 22:26:56
     - 2.3 GB
     - 0
   * - Extra 2
     - LU.d
     - 22:19:40
     - 22:39:42
     - 4.1 GB
     - 0
   * - Extra 3
     - LU.d1
     - 22:27:11
     - 22:46:43
     - 4.7 GB
     - 0
   * - Extra 4
     - LU.c, LU.c1
     - 22:19:40
     - 22:43:28
     - 4.0 GB
     - 0
   * - Extra 5
     - 88 back-end rules
     - 22:39:58
     - 22:50:59
     - 4.3 GB
     - 0
   * - Main, wells
     - the deck's well rules
     - 22:43:43
     - 22:48:13
     - 1.9 GB
     - 260 NW.b1, not counted
   * - Main, front end
     - the deck's front-end rules
     - 22:46:58
     - 22:55:29
     - 5.6 GB
     - 0
   * - Main, back end
     - the deck's back-end rules
     - 22:48:28
     - 22:56:59
     - 3.9 GB
     - 0

The front-end group of the extra rules again ran longest, 58 minutes, against 125 on X21, and held the run alone for its last 20 minutes. Of the one-rule groups, LU.d took 20 minutes and LU.d1 20, and LU.c with LU.c1 took 24. The machine's memory in use peaked at 20.4 GB. The 260 NW.b1 markers of the wells part all lie inside the three kit's 256x32 banks, which the sign-off takes as black boxes and does not count (on X21 the 1,040 markers lay inside its nine banks in the same way). The extra rules have therefore run to the end on L1 and found nothing. The density check was not run.

Release run S2
--------------

The release run ``signoff run signoff/ssbv_lanes3.toml --release -j 10 --out build/signoff/ssbv_lanes3`` on L1 in the working copy (commit c9ddb17) compared its figures with S1's and passed in 57 minutes. A release run leaves the extra DRC rules out; they ran alone before (above). The release of all three designs from a clean clone followed (below).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3204 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 3242 s
   PASS  gatesim      24 of 24 items passed, 3440 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv_lanes3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release of the three designs from a clean clone
-----------------------------------------------

``make -j 2 signoff SIGNOFF_FLAGS="-j 10"`` ran in a clean clone of commit 58477db with an empty home folder and ``build/`` linked to a cache folder, on 2026-12-26 from 00:50 to 04:05 (195 minutes), and ended with exit status 0. It rebuilt F12, X21 and L1 from synthesis: their DEF files (b598d210, 2568fae9, 60c8f876), routed netlists and synthesized netlists were byte for byte the working copy's. Beside the release runs it ran every own check of the three layouts with their bad inputs, the two hand-off sets' comparison, the ECO's checks, the derivative's early sign-off on its placed layout, and the grid current check after each release run. The three release runs:

.. code-block:: text

   signoff run signoff/ssbv.toml --release -j 10 --out build/signoff/ssbv                  (run 7)
   PASS  mutants      2 of 2 items passed, 3691 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/ssbv_eco1.toml --release -j 10 --out build/signoff/ssbv_eco1        (run E8)
   PASS  gatesim      24 of 24 items passed, 4220 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

   signoff run signoff/ssbv_lanes3.toml --release -j 10 --out build/signoff/ssbv_lanes3    (run S3)
   PASS  drc          3 of 3 items passed, 2057 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 3182 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv_lanes3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS current: every layer of VDD and VSS within 80% of the LEF limits at 90.0 mW

Run 7 gave setup +0.491 ns, hold +0.045 ns and 156.8 mW, as run 6; E8 +0.462 ns, +0.042 ns and 157.5 mW, as E7; S3 +0.342 ns, +0.054 ns and 89.96 mW, as S1 and S2. The grid current check on S3's analysis gave 23.1% of the derated limit on VDD and 22.3% on VSS (Metal1), and its bad inputs failed as they must. The lock check is not applicable in a clone outside the project's folder: ``signoff lock`` passes in the project's folder (three locked files, none missing or changed), and so does ``--only lock`` for each of the three configurations. The kit's extra DRC rules, which a release run leaves out, ran alone on X21 (R9) and on L1 (above).

Density rules on L1
-------------------

The kit's density rules had not run on any layout: the sign-off runs them only when a configuration asks for them, and the block's, the ECO's and the derivative's do not. After the release, ``signoff/ssbv_lanes3_density.toml``, which is the derivative's configuration with the density rules added, ran on L1 alone: ``signoff run signoff/ssbv_lanes3_density.toml --only drc -j 10 --out build/signoff/lanes3_density``, from 04:05 to 05:08 (3,781 s), with the machine's memory in use peaking at 21.5 GB. The deck with its extra rules found nothing again; the density rules failed on twelve items:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 3781 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1540.32, 773.01) in ssbv
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1540.32, 773.01) in ssbv
           fail rule/M2.j ... rule/M5.j: 1 each, global Metal2 to Metal5 density under 35%
           fail rule/M2Fil.h: 21 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
           fail rule/M3Fil.h: 17 of ... (Metal3)
           fail rule/M4Fil.h: 21 of ... (Metal4)
           fail rule/M5Fil.h: 21 of ... (Metal5)
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF FAIL ssbv_lanes3_density (not signed off): 0 passed; failed: drc

The density deck's own table (``drc/density.log`` of that run) gives the layout's densities: Activ 32.8%, GatPoly 19.0%, Metal1 29.6%, Metal2 15.6%, Metal3 19.5%, Metal4 16.8%, Metal5 10.9%, TopMetal1 9.7% and TopMetal2 19.2%. No layer is over its maximum, no Activ or Metal1 window of 800 x 800 um is under 25%, and the 21 windows of the die (800 um wide, 400 um apart) are all under 25% on Metal2, Metal4 and Metal5, and 17 of them on Metal3. The density deck alone took 897 s.

The cause is that the flow's finishing stage puts filler cells in the rows and draws no fill shapes on any layer, so the GDS holds only the cells' own Activ and Metal1 and the routing. That is as planned: the requirements and the architecture name no fill, and chip assembly fills the whole die. The integration notes now say so, with these densities (Integrating the SSB verifier, Fill and density). The released layouts are not changed. For a later layout the fix is a fill step on the GDS alone, in the top cell, after streaming: Activ and GatPoly fill outside the cells, and metal fill on Metal1 to TopMetal2 with the kit's fill sizes and a spacing to signal wires, followed by an extraction with the fill and the timing and DRC checks again; releases 1.0 and 1.1 were not measured.

Continuous integration
----------------------

``.ci/run`` (``make -j 3 ci``) ran in a clean clone of commit c9ddb17 with an empty home folder and passed in 14 minutes 47 seconds. Besides the block and the ECO it ran the derivative's bench, its flow from synthesis to GDS and every own check above. The clone's DEF files and netlists were byte for byte the working copy's for F12 (DEF b598d210), X21 (2568fae9) and L1 (60c8f876), and the synthesized netlists too; the GDS files differ only in their time stamps. A first clean-clone run of commit 3984f70 had stopped because the derivative's make, called from the block's, took the block's database as the input of its cross-hold check: the block's make exports the post-layout checks' inputs. The derivative's make now names its own.

Against the block
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Block, F12 (release 1.0)
     - Derivative, L1
   * - Lanes, macros
     - 9, 14
     - 3, 8
   * - Synthesized cells, registers
     - 147,818, 23,811
     - 96,489, 18,755
   * - Die
     - 3,603.84 x 1,806.84 um, 6.51 mm2
     - 3,080.64 x 1,546.02 um, 4.76 mm2
   * - Start utilization, after finishing
     - 61.9%, 67%
     - 61.9%, 67%
   * - Standard-cell area after finishing
     - 3.04 mm2
     - 2.18 mm2
   * - Setup and hold, flow
     - +0.557 ns, +0.100 ns
     - +0.409 ns, +0.100 ns
   * - Clock insertion, skew (slow corner, own check)
     - 2.319 ns, 0.479 ns
     - 2.179 ns, 0.367 ns
   * - Cross-clock hold, fast corner
     - 0.102 ns, 0.169 ns
     - 0.154 ns, 0.153 ns
   * - Scan chains
     - 16 of 1,488 to 1,489 flops
     - 16 of 1,172 to 1,173 flops
   * - Setup and hold, sign-off
     - +0.491 ns, +0.045 ns (run 4b)
     - +0.342 ns, +0.054 ns (S1)
   * - Power on the workload, typical corner
     - 156.8 mW (run 4b)
     - 89.96 mW (S1)
   * - Register clock slew, typical corner (sign-off)
     - 147 ps (run 5)
     - 123.1 ps (S1)
   * - Hypotheses per window
     - 18
     - 6
