R11: the fast grade at 153.6 MHz
================================

Release 1.3 is ``ssbv_fast``, release 1.1's function with ``clk_core`` at 6.510 ns and ``clk_cfg`` at 13.020 ns as a layout of its own (SSB verifier specification, Fast grade). This record covers the measurements taken before any RTL change, the bench patch, the pipeline changes, the floorplan, the flow runs and the sign-off runs of the fast grade. Everything ran at 8 threads, with ``make LEVEL=ssbv_fast`` in ``build/ssbv_fast``.

Release 1.1's layout at 6.51 ns
-------------------------------

``make LEVEL=ssbv_fast x21-paths`` times release 1.1's routed ECO layout X21 with the fast grade's functional constraints: its own clock tree and the flow's extraction, the slow corner, the late derate of 1.113, the early derate of 0.95 and 0.23 ns of setup uncertainty (``scripts/period_paths.tcl``). The worst setup slack is -0.625 ns, against +0.462 ns at 7.692 ns, and 2,619 endpoints have less than 0.3 ns:

.. code-block:: text

   period_paths: worst setup slack -0.625 ns, constraints/fast/ssbv_func.sdc
   period_paths: 2619 endpoints under 0.3 ns in 31 unit pairs

The table gives every unit pair with an endpoint under 0.3 ns, the lanes taken together, with the launch and capture clocks.

.. code-block:: text

   from unit -> to unit (clocks)                          paths    worst  worst path
   u_fft -> u_fft (clk_core -> clk_core)                    321   -0.625  u_fft.u_nco.product_5$_DFF_P_/Q -> u_fft.u_nco.product_b[26]$_DFF_P_/D
   u_regs -> u_report (clk_cfg -> clk_core)                  37   -0.623  u_regs.sweep_guard[1]$_DFFE_PP_/Q -> u_report.elapsed[20]$_DFFE_PP_/D
   g_lane -> g_lane (clk_core -> clk_core)                  993   -0.597  g_lane[6].u_lane.stage_rot[4]$_DFF_P_/Q -> g_lane[6].u_lane.acc_q[0][24]$_DFFE_PP_/D
   u_rst_core -> u_report (clk_core -> clk_core)             69   -0.590  u_rst_core.second$_DFF_P_/Q -> u_report.sweep_count[31]$_DFF_P_/D
   u_window -> g_lane (clk_core -> clk_core)                 36   -0.577  u_window.bc_samples[17]$_DFFE_PP_/Q -> g_lane[1].u_lane.word_i[21]$_DFFE_PP_/D
   u_capture -> u_fft (clk_core -> clk_core)                  7   -0.569  u_capture.sample_count[0]$_DFFE_PP_/Q -> u_fft.available[31]$_DFF_P_/D
   u_hb1 -> u_hb1 (clk_core -> clk_core)                     75   -0.553  u_hb1.g_shared.step[1]$_DFFE_PP_/Q -> u_hb1.g_shared.pair_i[16]$_DFFE_PP_/D
   g_row[1] -> g_lane (clk_core -> clk_core)                 13   -0.553  g_row[1].g_level[1].g_stage.u_stage.out_samples[113]$_DFF_P_/Q -> g_lane[7].u_lane.word_q[20]$_DFFE_PP_/D
   u_window -> u_window (clk_core -> clk_core)               65   -0.547  u_window.arrival[0]$_DFF_P_/Q -> u_window.square[29]$_DFFE_PP_/D
   u_pbch -> u_pbch (clk_core -> clk_core)                  588   -0.513  u_pbch.u_equalizer.s1_scramble[1]$_DFFE_PP_/Q -> u_pbch.u_equalizer.expect_q[14]$_DFFE_PP_/D
   u_hb2 -> u_hb2 (clk_core -> clk_core)                     43   -0.500  u_hb2.g_parallel.pair_i[0][1]$_DFFE_PP_/Q -> u_hb2.out_data[15]$_DFFE_PP_/D
   g_row[0] -> g_lane (clk_core -> clk_core)                 17   -0.457  g_row[0].g_level[1].g_stage.u_stage.out_samples[81]$_DFF_P_/Q -> g_lane[3].u_lane.word_q[15]$_DFFE_PP_/D
   u_window -> u_report (clk_core -> clk_core)               21   -0.410  u_window.window_index[1]$_DFFE_PP_/Q -> u_report.aligned_age[2]$_DFFE_PP_/D
   u_peak -> u_peak (clk_core -> clk_core)                  135   -0.409  u_peak.threshold_left[14]$_DFFE_PP_/Q -> u_peak.limit[46]$_DFFE_PP_/D
   u_capture -> u_capture (clk_core -> clk_core)              4   -0.248  u_capture.sample_count[1]$_DFFE_PP_/Q -> u_capture.sample_count[31]$_DFFE_PP_/D
   u_peak -> u_fft (clk_core -> clk_core)                     8   -0.240  u_peak.queue_window[0][0]$_DFFE_PP_/Q -> u_fft.pss_start[31]$_DFFE_PP_/D
   g_lane -> u_peak (clk_core -> clk_core)                   69   -0.234  g_lane[6].u_lane.best_metric[0]$_DFFE_PP_/Q -> u_peak.group_held[1][0]$_DFFE_PP_/D
   u_ingress -> port (clk_core -> clk_core)                  33   -0.144  u_ingress.fwd_tdata[4]$_DFFE_PP_/Q -> fwd_tdata[4]
   u_report -> top (clk_core -> clk_core)                     5   -0.128  u_report.live_beam_worst[8]$_DFFE_PP_/Q -> eco1_clockgate_2/GATE
   u_rst_core -> u_fft (clk_core -> clk_core)                 5   -0.116  u_rst_core.second$_DFF_P_/Q -> u_fft.u_sss.reading$_DFFE_PP_/D
   u_pbch -> top (clk_core -> clk_core)                       5   -0.101  u_pbch.rec_data[43]$_DFFE_PP_/Q -> eco1_clockgate_3/GATE
   u_regs -> u_peak (clk_cfg -> clk_core)                    24   -0.098  u_regs.span[0]$_DFFE_PP_/Q -> u_peak.queue_seg[0][118]$_DFFE_PP_/D
   u_report -> u_report (clk_core -> clk_core)                7   -0.058  u_report.close$_DFF_P_/Q -> u_report.clockgate$_83/GATE
   u_ingress -> u_hb1 (clk_core -> clk_core)                  5   -0.010  u_ingress.spacing[1]$_DFFE_PP_/Q -> u_hb1.clockgate$_99/GATE
   u_rst_core -> u_window (clk_core -> clk_core)             11    0.011  u_rst_core.second$_DFF_P_/Q -> u_window.energy[22]$_DFFE_PP_/D
   u_rst_core -> g_lane (clk_core -> clk_core)                4    0.076  u_rst_core.second$_DFF_P_/Q -> g_lane[5].u_lane.queue_valid[0]$_DFFE_PP_/D
   u_rst_core -> u_pss_east (clk_core -> clk_core)            9    0.123  u_rst_core.second$_DFF_P_/Q -> u_pss_east.out_data[6]$_DFFE_PP_/D
   u_report -> port (clk_core -> clk_core)                    3    0.137  u_report.rpt_tdata[61]$_DFFE_PP_/Q -> rpt_tdata[61]
   u_rst_core -> u_peak (clk_core -> clk_core)                5    0.214  u_rst_core.second$_DFF_P_/Q -> u_peak.pss_tdata[11]$_DFFE_PP_/D
   port -> u_rst_core (clk_core -> clk_core)                  1    0.236  rst_core_n -> u_rst_core.first$_DFF_P_/D
   u_regs -> u_regs (clk_cfg -> clk_core)                     1    0.275  u_regs.core_op[0]$_DFFE_PP_/Q -> u_regs.access_rdata[0]$_DFFE_PP_/D

The slack is spread, not bunched in a few groups: the lanes, the window, both half-band filters, the peak tracker, the FFT, PBCH and report units all have endpoints between -0.4 and -0.63 ns, as design review finding F2 expected. The lanes hold 1,193 of the endpoints, most of them from the bank's read register into the word registers, from the rotation stage into the accumulators and from the squares into the metrics, and 248 from the bank's pins into its read register, which has an enable. Three groups cross a clock or a port. The register file's ``clk_cfg`` registers feed ``clk_core`` logic in the report unit and the peak tracker (37 and 24 endpoints, down to -0.623 ns). The synchronized core reset ``u_rst_core.second`` reaches 103 endpoints through synchronous logic, down to -0.590 ns. The forwarded samples leave ``u_ingress`` at the west edge for the ``fwd_`` pins on the east edge and miss by up to 0.144 ns. Hold does not depend on the period, so the run lists setup alone.

Synthesis of release 1.1 at 6.51 ns
-----------------------------------

Synthesis of release 1.1's RTL with the fast grade's constraints, before any RTL change, gave 151,033 cells against release 1.1's 147,933 at 7.692 ns, 2.1% more. Registers stay at 23,983, and the rise is buffers and faster logic in the lanes (+1,143), FFT (+733) and PBCH unit (+624). The synthesis estimate met the clock with 0.09 ns to spare, on the bank's read path into its register.

.. code-block:: text

   unit            release 1.1 at 7.692 ns         at 6.510 ns
                   cells    area (um2)             cells    area (um2)
   g_lane[*]        70574       993339             71717      1001357
   g_row[*]           418        20632               418        20713
   top               2025        15468              2236        18462
   u_capture          607        10706               608        10666
   u_fft            19522       314005             20255       320354
   u_hb1             7625       160084              7674       160416
   u_hb2             2616        44417              2650        44439
   u_ingress          237         6506               242         6610
   u_pbch           21617       354133             22241       360463
   u_peak            5673        89391              5725        89617
   u_pss_east         143         2498               206         2878
   u_regs            2146        36840              2167        37076
   u_report          4741       108785              4898       110053
   u_rst_cfg            3          103                 3          103
   u_rst_core           3          105                 3          105
   u_window          9983       291679              9990       291540
   total           147933      2448692            151033      2474852

The fast grade's budget is 160,000 synthesized cells (design review F1), so the trial leaves 8,967 cells for the new registers and what they bring. The registers that the timing run asks for come to a few thousand flops, so the plan went on without coming back to review.

Bench patch
-----------

The bench patch was written from the specification before any RTL change was merged, and is described in the test plan (Fast grade). On release 1.1's RTL with the patch, the bench check of ``signoff run --only design,bench`` passed all twelve runs. ``min_spacing`` sent 833 windows 16 cycles apart and all 833 were searched. The self-test ``derivative/fast_bench_selftest.sh`` builds release 1.1's RTL with the patch twice, once with ``derivative/fast_lane_slip.patch``, a lane that takes a new window only 65 cycles after the last one. The clean build passes ``regs,min_spacing``, and the slipped one fails it:

.. code-block:: text

   BENCH FAIL 1 errors in test min_spacing, first: SNAP_WINDOWS 417, expected 833

With the slip the other eleven runs pass, ``workload`` at 20 cycles and at the DFE spacing among them, which is the case that design review finding F3 describes.

Pipeline changes
----------------

The changes were made unit group by unit group on copies of release 1.1's RTL, the lanes first, and merged into ``derivative/fast.patch``. The specification's section Release 1.3 fast grade gives each change and the path that asked for it. The tables below give the groups' synthesis and bench results with the fast grade's bench patch applied. Cells are synthesized cells at 6.51 ns by unit, from one synthesis of each group's tree. Units outside a group move by a few hundred cells between syntheses of the same RTL, so each group's own units are compared.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - Group
     - Endpoints of the X21 run
     - Cells before
     - Cells after
     - Bench
   * - Lanes, window, rows
     - 1,193, all split
     - 82,125
     - 81,426
     - 16 of 16; PSS 46, 833 of 833 windows at 16 cycles
   * - FFT unit, capture
     - 340, all but 4 pairs
     - 20,863
     - 21,454
     - 16 of 16; decode 13,781
   * - PBCH unit
     - 588, 545 split
     - 22,241
     - 22,688
     - 16 of 16; decode 13,802
   * - Control, report, front end, top
     - 498, all but 2
     - 25,804
     - 26,547
     - 16 of 16; PSS 47, decode 13,783

Two first attempts failed the bench and were taken back. In the FFT unit, four added pipeline stages made each pass 540 cycles instead of 536, two-cycle CORDIC iterations and other cycles added 112 cycles to each SSB, and in ``lmax8``, where the decode chain runs back to back, a record then came 93 cycles after a peak:

.. code-block:: text

   ERROR peak of window 10688 arrives 93 cycles before a record: queue order undecided

The testbench replays the two-entry trigger queue and cannot decide its order for a peak within 100 cycles of a record. In ``lmax8`` the nearest record is 470 cycles from a peak on release 1.1, and records there follow each other, so each cycle added to an SSB's decode moves every later record, and about 23 cycles an SSB is the most that the case allows. A first polar-tree stage of the PBCH unit (about 150 cycles an SSB) failed in the same way. The second attempts take the added depth out of time that a value is known early, and add 1 cycle (FFT) and 22 cycles (PBCH) to a decode. The merged RTL passes all twelve runs with PSS 50 cycles, decode 13,806 cycles, forwarding 3 and 18 hypotheses a window, and ``min_spacing`` searches 833 of 833 windows.

Floorplan
---------

The fast grade takes the block's plan (``flow/plan_ssbv_fast.tcl`` sources ``flow/plan_ssbv.tcl``): the capture ring along the south edge, the banks back to back in two rows with each lane against its bank's pin edge, the front end in a column at the west end, the decode chain and the work buffer in the east, the register file under the north pins. It adds one starting box, for ``u_fwd_east``, beside ``u_pss_east`` at the east pins. The floorplan script sizes the core for 62% with every flop at its scan twin's area, about twice as wide as tall, and takes the macro count, ring fit and outline bound from the level. The final netlist gives:

.. code-block:: text

   outline: die 3694.08 x 1852.20 um, core 3653.76 x 1829.52 um, cells 2941846 um2, macros 1195909 um2
   outline: width from 2:1, 2:1 width 3653.44 um, ring fit 3337.92 um (4 columns)
   floorplan: 3 channels under 40.0 um blocked softly
   floorplan: 26837 flops swapped to scan flops
   floorplan: utilization 61.9% of the core after the scan swap

The die is 6,842,145 um2, aspect 1.99, against 7,000,000 um2 and release 1.0's 6,511,562 um2, 5.1% more for 8.6% more cell area with scan flops. The pins keep their edges and order.

Flow runs
---------

Each run below was built from synthesis at 8 threads. The first, B0, is release 1.1's RTL on the fast grade's own layout, before any RTL change. Its only misses after routing were the nine banks' reads into their read registers, by up to 0.179 ns, so the logic of release 1.1 already came close on a layout of its own, and the read register (design review finding F4) was the path to watch.

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 12 12 20

   * - Run
     - RTL and flow
     - Setup (flow, ns)
     - Insertion (ns)
     - Skew (ns)
     - Decided
   * - B0
     - Release 1.1's RTL, the block's flow
     - -0.179
     - 2.312
     - 0.502
     - The bank reads bind; six of nine banks' clocks later than their read registers
   * - I1
     - Lanes and the first PBCH round
     - -0.173
     - 2.618
     - 0.366
     - The read register without enable is not enough; the bank's clock must lead
   * - I1c
     - I1, banks moved up to three levels of the tree
     - +0.277
     - 2.625
     - 0.955
     - Moves need a bound on the skew
   * - I2
     - Lanes, PBCH first round, control group; banks up one level at most, within 0.5 ns of the latest register
     - +0.073
     - 2.360
     - 0.594
     - Routing took up to 0.07 ns of lead; lanes 6 and 7 ended at -0.013 and -0.001 ns
   * - I4d
     - Every group; banks left out of the tree and attached beside their read registers
     - +0.148
     - 2.663
     - 0.764
     - Without the banks the tree came out 0.3 ns later; the banks stay in the tree
   * - I4i
     - I4, bank latency set ahead and built by the tree as skew
     - -0.125
     - 3.120
     - 0.661
     - Insertion over 3.0 ns and hold missed; dropped
   * - A1
     - Banks in the tree, moved to the latest net that leads by 0.03 ns; routed repair keeps 0.15 ns of setup margin
     - +0.158
     - 2.386
     - 0.672
     - Lane 2's read registers sit on early leaves, so its bank stood 0.45 ns below the median
   * - A2
     - A1, read leaves slowed a stage for a bank over 0.48 ns below the latest register
     - +0.150
     - 2.428
     - 0.648
     - Routing widened the skew by 0.09 ns over the tree's estimate
   * - A3
     - A2 with the bound at 0.40 ns (lanes 0, 1, 2 and 4 slowed)
     - +0.164
     - 2.351
     - 0.483
     - Every own check passes; the layout of this record

Other runs of the same series tried a buffer of the bank's own, which cost 0.13 to 0.15 ns of lead and was never kept, a buffer in front of the read registers placed far from them (clock slew 0.315 ns), and moving the bank with the branch above it, which lost the lead of read registers on other branches. Runs I3 and I4 to I4q are not listed one by one.

Sign-off's extraction reads some paths slower than the flow's. On A1's layout before the routed repair kept 0.15 ns, ``signoff run signoff/ssbv_fast.toml --only lock,slack,electrical`` missed setup by 0.038 ns on one endpoint (``g_lane[0].u_lane.bank_rdata[30]`` to ``tap_q[3][19]``) where the flow had +0.083 ns. With the margin, the same command on A1 passed with +0.063 ns of setup and +0.045 ns of hold.

Own checks on A3
----------------

Every own check of release 1.1 ran on A3 with ``make LEVEL=ssbv_fast``:

.. code-block:: text

   PASS: floorplan and scan targets met, 0 listed as open in signoff/pending
   PASS check-floorplan-selftest: the macro count, ring fit and outline bound of ssbv_fast each fail on a bad input
   PASS check_route func
   PASS check_route shift
   PASS clocks: every corner and mode
   PASS trunks: 4201 nets on the trunk rule and Metal4 to Metal5
   PASS tm2: no wide TopMetal2 line within 5 um of another over more than 50 um
   PASS layout-checks-selftest
   PASS cross-hold: every transfer keeps 0.10 ns of hold slack at fast_1p32V_m40C
   PASS selftest cross-hold: fails on a raised allowance and on missing parasitics
   PASS bank-reads: every bank's clock leads its read register and every read meets setup
   PASS selftest bank-reads: fails with a late bank clock and on missing parasitics
   scan-shift: PASS in 6s, 26837 flops on 16 chains (build/ssbv_fast/checks/6_final.v)
   four-state: PASS in 0s (RTL)
   selftest: PASS
   check handoff ports: PASS, 150 paths, 0 over 0.03 ns apart or negative, largest difference 0.0042 ns

The routed-layout check gave setup +0.164 ns and hold +0.101 ns on the flow's extraction in the functional mode, with no unconstrained endpoint, 14 macros and no router violation. The clock check gave an insertion of 2.351 ns at the slow corner (1.581 and 1.159 ns at the typical and fast corners), a skew of 0.483, 0.349 and 0.287 ns over both trees and the macros, and a worst clock slew of 0.336, 0.242 and 0.188 ns over 45,426 pins. Chains hold 1,677 to 1,678 flops, and the scan enable reaches 30,819 pins with no net over fanout 8. ``selftest: PASS`` is the bench's self-test (``make LEVEL=ssbv_fast fast-bench-selftest``), and the last line the hand-off set's port check, whose self-test also failed on every bad input.

Equivalence of the synthesized netlist with the fast grade's RTL passed (``tools/equiv.sh build/ssbv_fast/1_synth.v``, 73 s). Equivalence of A3's routed netlist did not: ``make LEVEL=ssbv_fast equiv`` ended twice with no answer, after 311 s and 257 s:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   diagnosis: registers without partner (none found): golden _24448_[0], ... and 60 more

The golden registers without a partner are ``u_fft.u_nco.correction``, ``u_pbch.u_equalizer.z_i`` and ``z_q``, ``u_fft.u_sync.refine_phase``, ``u_pbch.u_polar.stage_count`` and ``u_hb1.g_shared.high_i``. Timing repair after routing copied some of their flops (``u_fft.u_nco.correction[19]$_DFF_P__11251`` beside ``u_fft.u_nco.correction[19]$_DFF_P_``), so the synthesis hints no longer pair them one to one. The sign-off's own equivalence check of the final netlist passed in record run T1 (6 of 6 items). The own check stays failing and listed (README, open items).

Bank reads
----------

``make LEVEL=ssbv_fast bank-reads`` on A3, with the flow's extraction at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 16 14 20

   * - Lane
     - Bank clock (ns)
     - Read register clock, early (ns)
     - Reconvergence (ns)
     - Lead (ns)
     - Read slack (ns)
   * - 0
     - 1.943
     - 1.906
     - 0.216
     - +0.180
     - +0.197
   * - 1
     - 1.931
     - 1.884
     - 0.066
     - +0.019
     - +0.166
   * - 2
     - 1.868
     - 1.978
     - 0.028
     - +0.138
     - +0.313
   * - 3
     - 1.951
     - 1.886
     - 0.115
     - +0.050
     - +0.164
   * - 4
     - 1.959
     - 1.963
     - 0.065
     - +0.069
     - +0.238
   * - 5
     - 1.928
     - 1.876
     - 0.132
     - +0.080
     - +0.247
   * - 6
     - 1.893
     - 1.801
     - 0.277
     - +0.184
     - +0.223
   * - 7
     - 1.997
     - 1.965
     - 0.115
     - +0.083
     - +0.225
   * - 8
     - 1.924
     - 1.896
     - 0.277
     - +0.249
     - +0.232

The bank's clock is its arrival with the late derate, the register's with the early derate, both at the slow corner; the lead is the register's arrival plus the reconvergence credit less the bank's. Lane 1 has the least lead, 0.019 ns, where the tree gave 0.033 ns.

Sign-off record run T1
----------------------

``make LEVEL=ssbv_fast record SIGNOFF_FLAGS="-j 12"`` (``signoff run signoff/ssbv_fast.toml --record -j 12``) ran on A3 from 15:47 and was stopped at 16:58, 71 minutes in, to land the session: its gate-level simulation of the final netlist was still running and its mutants had run only their unmutated bench. A stopped run records nothing, so ``runs/signoff.csv`` has no row for the fast grade. The machine's memory in use peaked at 38.5 GB (sampled every 15 s with ``free``, the machine's whole use), while flow run A4 built beside it for seven minutes. Its configuration leaves the kit's extra DRC rules out, as a release run does. An earlier record run with them (the configuration had no ``[decks]`` key, and a whole run that is not a release applies them by default) was stopped after 52 minutes, in its extra rules, because they take about two hours at this size; its checks up to then had passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    3 of 3 items passed, 83 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  bench        16 of 16 items passed, 124 s
   PASS  grid         7 of 7 items passed, 179 s
   PASS  antenna      1 of 1 items passed, 200 s
   FAIL  crossings    3 of 4 items passed, 289 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 564 s
   PASS  electrical   19 of 19 items passed, 664 s
   PASS  parasitics   3 of 3 items passed, 667 s
   PASS  slack        30 of 30 items passed, 674 s
   PASS  corners      12 of 12 items passed, 674 s
   PASS  power        4 of 4 items passed, 1579 s
   PASS  exceptions   3 of 3 items passed, 2299 s
   PASS  constrained  19 of 19 items passed, 2301 s
   PASS  clocks       16 of 16 items passed, 2301 s
   PASS  sdc          23 of 23 items passed, 2302 s
   PASS  rtl          7 of 7 items passed, 2420 s
   PASS  ir           2 of 2 items passed, 2448 s
   PASS  macros       11 of 11 items passed, 2702 s
   PASS  drc          3 of 3 items passed, 3197 s
   PASS  lvs          11 of 11 items passed, 3523 s

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1, X21 at 7.692 ns
     - Release 1.3, A3 at 6.510 ns
   * - Synthesized cells
     - 147,933 (23,983 registers)
     - 152,458 (26,837 registers)
   * - Standard-cell area after routing
     - 3.07 mm2
     - 3.27 mm2
   * - Die
     - 3,603.84 x 1,806.84 um, 6,511,562 um2 (release 1.0's)
     - 3,694.08 x 1,852.20 um, 6,842,175 um2
   * - Setup, slow corner, sign-off
     - +0.462 ns (E6)
     - +0.099 ns (func, slow corner) (T1)
   * - Hold, sign-off
     - +0.042 ns (E6)
     - +0.044 ns (fast corner) (T1)
   * - PSS report and decode latency
     - 43 and 13,780 cycles
     - 50 and 13,806 cycles
   * - Power, workload, typical corner
     - 157.5 mW (E6)
     - about 193 mW, the sum of T1's instance powers, (T1)
   * - Static IR drop
     - 0.077% (E6)
     - 0.09% (VDD), 0.08% (VSS) (T1)
   * - Clock insertion and skew, slow corner
     - 2.378 ns, 0.536 ns
     - 2.351 ns, 0.483 ns
   * - Register clock slew, typical corner (sign-off)
     - 146.7 ps
     - the sign-off's clock check passed, 16 of 16 items
   * - Sign-off run time and peak memory
     - E7's release run in 175 minutes with the block's (R9); memory not recorded
     - T1: stopped after 71 minutes, before its mutants; 38.5 GB of the machine in use at the peak

Releases 1.0 to 1.2 after this record's changes
-----------------------------------------------

The stage scripts changed for the fast grade: the constraints folder comes from the level, synthesis may read the constraints folder, the tree stage sources the bank-clock stage only where the level sets ``BANK_CLOCK_LEAD``, and routed repair takes its margin from ``ROUTE_SETUP_MARGIN`` where a level sets it. After all of these, in the working copy at commit c513b4b, ``make eco`` rebuilt F12 from its tree stage and X21 from the ECO's synthesis, and ``make LEVEL=ssbv_lanes3 gds`` rebuilt L1 from synthesis, at 8 threads. Every result is byte for byte as released:

.. code-block:: text

   F12  6_final.def b598d210  1_synth.v 47f2d3a2  6_final.v 11db9824
   X21  6_final.def 2568fae9  1_synth.v 0df5b8a7  6_final.v 54b643cb
   L1   6_final.def 60c8f876

These are the first 32 bits of each file's SHA-256. A clean clone has not rebuilt them since.

Not run
-------

The release run of the fast grade (``--release``), the clean-clone ``make signoff`` of the four designs, ``.ci/run`` with the fast grade in ``make ci``, the kit's extra DRC rules on A3 to the end, the grid current check on T1's IR analysis and the density rules were not run in this record. T1's gate-level simulation, mutants, routing and goal checks did not end. Equivalence of A3's routed netlist by the project's own check did not give an answer (Own checks on A3).

The reset synchronizer after T1
-------------------------------

T1 failed ``crossings`` on A3:

.. code-block:: text

   fail synchroniser/rst_core_n: rst_core_n to u_rst_core.first: stage 1 of 2 (u_rst_core.first) must feed one flip-flop of its own clock and nothing else, and feeds u_rst_core.second[0], u_rst_core.second[1], u_rst_core.second[2] and 2 more

The pipeline change had given the core reset synchronizer five copies of its second stage, one for each group of units, for the reset's paths into synchronous logic (down to -0.590 ns on X21). A copy of the second stage is a second flop on the first stage, which the synchronizer rule forbids. Commit 966e29f takes the copies out again, so the reset fans out from one second stage and layout buffers it, as on release 1.1, where B0 met these paths. The fast grade's bench passes all twelve runs on the corrected RTL with the same figures (PSS 50, decode 13,806 cycles, 833 of 833 windows at 16 cycles).

Flow run A4 is that RTL, built from a separate checkout with the stage scripts of commit 966e29f. Synthesis, placement and routing closed (setup +0.047 ns, hold +0.099 ns on the flow's extraction, no router violation), and every bank leads its read register (+0.008 to +0.115 ns, read slacks +0.047 to +0.226 ns). The tree came out differently, though: lane 2's read registers again sit on early leaves, its bank stayed at 1.755 ns with a lead of 0.057 ns after its ten read leaves were slowed, and the skew over both trees and the macros is 0.696 ns at the slow corner, over the limit of 0.6 ns (0.435 and 0.333 ns at the typical and fast corners). The bank-clock stage's bounds held on A3 but do not hold on every tree, so A4 is not a layout to sign off, and no sign-off run was made on it.
