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
     - Every own check passes; sign-off run T1 failed crossings on the RTL
   * - A4
     - The frozen RTL (one reset second stage), A3's flow
     - +0.047
     - 2.372
     - 0.696
     - Skew over the limit; the bank-clock stage's bound does not hold on every tree
   * - A5
     - A small tree for each bank and its read registers; a buffer for each 512x64 macro
     - +0.180
     - 2.228
     - 0.432
     - Every own check passes, but the pins are not in release 1.0's order
   * - A6
     - A5 with the pins in release 1.0's order, and no macro hung from a net farther than 400 um where a nearer one has room
     - +0.195
     - 2.309
     - 0.398
     - Every own check passes; the layout of sign-off run T2

Other runs of the same series tried a buffer of the bank's own, which cost 0.13 to 0.15 ns of lead and was never kept, a buffer in front of the read registers placed far from them (clock slew 0.315 ns), and moving the bank with the branch above it, which lost the lead of read registers on other branches. Runs I3 and I4 to I4q are not listed one by one.

Sign-off's extraction reads some paths slower than the flow's. On A1's layout before the routed repair kept 0.15 ns, ``signoff run signoff/ssbv_fast.toml --only lock,slack,electrical`` missed setup by 0.038 ns on one endpoint (``g_lane[0].u_lane.bank_rdata[30]`` to ``tap_q[3][19]``) where the flow had +0.083 ns. With the margin, the same command on A1 passed with +0.063 ns of setup and +0.045 ns of hold.

Own checks on A3
----------------

.. image:: images/fast_a3_units.png
   :alt: Flow run A3 by unit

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
     - Release 1.3, A6 at 6.510 ns
   * - Synthesized cells
     - 147,933 (23,983 registers)
     - 152,628 (26,833 registers) (T2)
   * - Standard-cell area after routing
     - 3.07 mm2
     - 3.25 mm2 (T2)
   * - Die
     - 3,603.84 x 1,806.84 um, 6,511,562 um2 (release 1.0's)
     - 3,694.08 x 1,852.20 um, 6,842,175 um2
   * - Setup, slow corner, sign-off
     - +0.462 ns (E6)
     - +0.113 ns (func) (T2)
   * - Hold, sign-off
     - +0.042 ns (E6)
     - +0.042 ns (fast corner) (T2)
   * - PSS report and decode latency
     - 43 and 13,780 cycles
     - 50 and 13,806 cycles
   * - Power, workload, typical corner
     - 157.5 mW (E6)
     - 192.1 mW (T2)
   * - Static IR drop
     - 0.077% (E6)
     - 0.077% (VDD), 0.115% (VSS) (T2)
   * - Clock insertion and skew, slow corner
     - 2.378 ns, 0.536 ns
     - 2.309 ns, 0.398 ns (clock check, A6)
   * - Register clock slew, typical corner (sign-off)
     - 146.7 ps
     - 114.7 ps (T2)
   * - Sign-off run time and peak memory
     - E7's release run in 175 minutes with the block's (R9); memory not recorded
     - T2: 126 minutes at 8 jobs; its process peaked at 22.0 GB, the machine at 36.1 GB with the hand-off set and equivalence jobs beside it

Releases 1.0 to 1.2 after this record's changes
-----------------------------------------------

The stage scripts changed for the fast grade: the constraints folder comes from the level, synthesis may read the constraints folder, the tree stage sources the bank-clock stage only where the level sets ``BANK_CLOCK_LEAD``, and routed repair takes its margin from ``ROUTE_SETUP_MARGIN`` where a level sets it. After all of these, in the working copy at commit c513b4b, ``make eco`` rebuilt F12 from its tree stage and X21 from the ECO's synthesis, and ``make LEVEL=ssbv_lanes3 gds`` rebuilt L1 from synthesis, at 8 threads. Every result is byte for byte as released:

.. code-block:: text

   F12  6_final.def b598d210  1_synth.v 47f2d3a2  6_final.v 11db9824
   X21  6_final.def 2568fae9  1_synth.v 0df5b8a7  6_final.v 54b643cb
   L1   6_final.def 60c8f876

These are the first 32 bits of each file's SHA-256.

Two later changes touched stages that the other designs run: the rewritten macro-clock stage (commit 450bb68), which only a level with ``BANK_CLOCK_LEAD`` sources, and the floorplan's pin-order step (commit f49d335), which only a level with ``PIN_ORDER`` runs. A clean clone of commit 450bb68 with an empty home folder rebuilt F12 and X21 from synthesis with ``make -j 2 release-block`` before that run was stopped (below, Memory), and in the working copy at commit f49d335 ``make gds`` and ``make LEVEL=ssbv_lanes3 gds`` ran the floorplan and tree stages of F12 and L1 again, whose scripts had changed. Their outputs equalled the earlier ones, so the stages in between were not run again, and ``make eco`` found X21 up to date. Every file came out as before:

.. code-block:: text

   clone at 450bb68      F12  6_final.def b598d210  1_synth.v 47f2d3a2  6_final.v 11db9824
                         X21  6_final.def 2568fae9  1_synth.v 0df5b8a7  6_final.v 54b643cb
   working copy f49d335  F12  6_final.def b598d210  1_synth.v 47f2d3a2  6_final.v 11db9824
                         X21  6_final.def 2568fae9  1_synth.v 0df5b8a7  6_final.v 54b643cb
                         L1   6_final.def 60c8f876  1_synth.v 9044b24f  6_final.v 3e3a4542

Not run
-------

The kit's extra DRC rules and its density rules have not run on A6. The release run of the block, its ECO and the derivative after this record's changes, and so the clean-clone ``make signoff`` of the four designs, have not run; the clean clone's ``.ci/run`` rebuilt all four layouts byte for byte (below, CI). T1's gate-level simulation, mutants, routing and goal checks did not end; T2's and T3's did. No whole run has been made with ``evm_square`` in the bench; its bench, mutant check and ``.ci/run`` ran on their own.

The reset synchronizer after T1
-------------------------------

T1 failed ``crossings`` on A3:

.. code-block:: text

   fail synchroniser/rst_core_n: rst_core_n to u_rst_core.first: stage 1 of 2 (u_rst_core.first) must feed one flip-flop of its own clock and nothing else, and feeds u_rst_core.second[0], u_rst_core.second[1], u_rst_core.second[2] and 2 more

The pipeline change had given the core reset synchronizer five copies of its second stage, one for each group of units, for the reset's paths into synchronous logic (down to -0.590 ns on X21). A copy of the second stage is a second flop on the first stage, which the synchronizer rule forbids. Commit 966e29f takes the copies out again, so the reset fans out from one second stage and layout buffers it, as on release 1.1, where B0 met these paths. The fast grade's bench passes all twelve runs on the corrected RTL with the same figures (PSS 50, decode 13,806 cycles, 833 of 833 windows at 16 cycles).

Flow run A4 is that RTL, built from a separate checkout with the stage scripts of commit 966e29f. Synthesis, placement and routing closed (setup +0.047 ns, hold +0.099 ns on the flow's extraction, no router violation), and every bank leads its read register (+0.008 to +0.115 ns, read slacks +0.047 to +0.226 ns). The tree came out differently, though: lane 2's read registers again sit on early leaves, its bank stayed at 1.755 ns with a lead of 0.057 ns after its ten read leaves were slowed, and the skew over both trees and the macros is 0.696 ns at the slow corner, over the limit of 0.6 ns (0.435 and 0.333 ns at the typical and fast corners). The bank-clock stage's bounds held on A3 but do not hold on every tree, so A4 is not a layout to sign off, and no sign-off run was made on it.

Macro clocks
------------

A timing session on A4's routed layout at the slow corner, with the flow's extraction, listed the clock pins at both ends of the spread. The earliest was not a bank but the 512x64 macro ``u_capture.g_ring[1].u_ram.u_macro`` at 1.676 ns, with two more 512x64 macros at 1.742 ns; the tree builder had hung them on early branches of their own. At the late end, 36 registers stood above 2.30 ns, and all but two were banks' read registers (lanes 2, 3, 7 and 8), up to 2.372 ns (``g_lane[3].u_lane.bank_rdata[15]``), where the stage's own figures put the registers' latest at 2.139 ns before it slowed the read leaves of six lanes. The slowing meant to keep a bank near the registers had made the latest registers, and the stage moved only the banks, so it could not bound the skew at either end.

The stage was rewritten (commit 450bb68). Each bank and its 32 read registers now get a small tree of their own, a ``sg13g2_buf_8`` next to the bank's clock pin that drives the pin and four ``sg13g2_buf_4`` leaves of eight read registers each. The leaf stage gives the bank its lead, about 0.18 ns with the derates. The small tree hangs from the ungated ``clk_core`` net near the bank, with room under the fanout limit, that brings the read registers nearest 0.06 ns above the registers' median, and each 512x64 macro gets a buffer of its own hung the same way near the median. The stage tries up to four nets for each, with the offset that the last try measured, and fails where a bank's lead is under 0.03 ns. Buffers left without loads are removed (31 on A5).

A5 is A4's placement with the new stage. The tree stage's report gave clock pins from 1.712 to 2.128 ns, a skew of 0.416 ns; after routing, 0.432 ns over both trees and the macros with an insertion of 2.228 ns, setup +0.180 ns and hold +0.100 ns on the flow's extraction, and every own check of the layout passed, with bank leads of +0.180 to +0.229 ns. The macros now bound the spread at its early end by one leaf stage, and the registers at its late end.

Pins in release 1.0's order
---------------------------

The new pin-order check (Post-layout checks, Pin order) failed A5 on three edges:

.. code-block:: text

   FAIL pin-order west: pin 0 is obs_tdata[11], listed obs_tdata[31]
   FAIL pin-order east: pin 0 is fwd_tdata[10], listed pss_tdata[5]
   FAIL pin-order north: pin 0 is cfg_rdata[22], listed scan_in[9]

The pin placer had ordered each edge by the logic behind it, on the fast grade's netlist. The floorplan now keeps the slots that the placer chose on each edge and deals the pins out to them in release 1.0's order, from ``derivative/fast_pins.txt`` (commit f49d335). The list is written by ``scripts/pin_order.py`` from release 1.0's routed DEF, and the check compares it with that DEF too.

The first build with the new pins came out with a skew of 0.595 ns and an insertion of 2.484 ns after routing, hold at +0.095 ns and one slew miss in the flow's report. Its latest registers were ``u_window.samples`` behind a clock gate, at up to 2.484 ns. Their clock path showed the cause:

.. code-block:: text

     Fanout   Cap   Slew  Delay   Time   Description
     2    0.350    0.259    0.211    1.492 ^ clkbuf_7_12_0_clk_core/X (sg13g2_buf_8)
     7    0.078    0.060    0.259    1.751 ^ clkbuf_8_2__f_clk_core/X (sg13g2_buf_16)
     7    0.059    0.195    0.281    2.032 ^ clkbuf_leaf_577_clk_core/X (sg13g2_buf_2)
     1    0.004    0.052    0.231    2.263 ^ u_window.clockgate$_36/GCLK (sg13g2_slgcp_1)
     5    0.040    0.139    0.216    2.479 ^ clkbuf_0_u_window__00044_/X (sg13g2_buf_2)

The stage had hung the work buffer's macro buffer from ``clknet_7_12_0_clk_core``, a net found only within its widest reach, and the wire to the north-east corner loaded that net's driver with 0.35 pF. Every branch below it came later. The stage now takes a net beyond 400 um only where no net within 400 um has room, and a net within 250 um where one comes within 0.04 ns of its target. That build is flow run A6, from the same floorplan and placement.

Own checks on A6
----------------

.. image:: images/fast_a6_units.png
   :alt: Flow run A6 by unit

Every own check ran on A6 with ``make LEVEL=ssbv_fast`` at commit f49d335, each with its self-test, and the hand-off set was built with ``make LEVEL=ssbv_fast handoff handoff-check handoff-selftest``. Equivalence of the routed netlist passed with the check of commit 89892ad (below, Equivalence of the routed netlist):

.. code-block:: text

   PASS: floorplan and scan targets met, 0 listed as open in signoff/pending
   check setup_func               ok    worst setup slack 0.195 ns
   check hold_func                ok    worst hold slack 0.100 ns
   check router_drc               ok    0 violations in build/ssbv_fast/6_final_drc.rpt
   PASS insertion slow_1p08V_125C func: 2.309 ns (at most 3.00)
   PASS skew slow_1p08V_125C func: 0.398 ns over both trees and the macros (at most 0.60)
   PASS slew slow_1p08V_125C func: worst 0.354 ns over 44298 clock network pins, 0 over 0.40 ns
   PASS clocks: every corner and mode
   PASS trunks: 3695 nets on the trunk rule and Metal4 to Metal5
   PASS tm2: no wide TopMetal2 line within 5 um of another over more than 50 um
   PASS cross-hold: every transfer keeps 0.10 ns of hold slack at fast_1p32V_m40C
   PASS bank-reads: every bank's clock leads its read register and every read meets setup
   PASS pin-order: every signal pin of build/ssbv_fast/6_final.def on the edge and in the order of derivative/fast_pins.txt
   SCAN PASS: 16 chains, 256 bits each
   four-state: PASS in 1s (RTL)
   check handoff ports: PASS, 150 paths, 0 over 0.03 ns apart or negative, largest difference 0.0074 ns

The clock check gave insertions of 2.309, 1.640 and 1.246 ns at the slow, typical and fast corners, and skews of 0.398, 0.327 and 0.356 ns. Cross-clock hold kept 0.170 ns from core to cfg (``u_regs.core_in_reset``) and 0.123 ns from cfg to core (``u_regs.bank_addr[5]``). Chains hold 1,677 to 1,678 flops, and the scan enable reaches 30,815 pins with no net over fanout 8. The standard cells take 3.25 mm2 after routing (4.44 mm2 with the macros, 66% of the core).

Bank reads on A6
----------------

``make LEVEL=ssbv_fast bank-reads`` on A6, with the flow's extraction at the slow corner:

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
     - 2.042
     - 1.936
     - 0.298
     - +0.193
     - +0.355
   * - 1
     - 2.037
     - 1.932
     - 0.298
     - +0.193
     - +0.225
   * - 2
     - 1.964
     - 1.884
     - 0.287
     - +0.208
     - +0.260
   * - 3
     - 1.949
     - 1.851
     - 0.285
     - +0.187
     - +0.344
   * - 4
     - 1.911
     - 1.809
     - 0.280
     - +0.178
     - +0.338
   * - 5
     - 2.088
     - 1.967
     - 0.305
     - +0.184
     - +0.351
   * - 6
     - 2.026
     - 1.905
     - 0.296
     - +0.175
     - +0.321
   * - 7
     - 1.952
     - 1.860
     - 0.285
     - +0.193
     - +0.229
   * - 8
     - 1.921
     - 1.830
     - 0.281
     - +0.189
     - +0.221

The bank and its read registers now share the branch down to the bank's own buffer, so the reconvergence credit is larger than on A3 and the lead is the leaf stage's delay less its derate. The least lead is lane 6's, 0.175 ns.

Equivalence of the routed netlist
---------------------------------

The project's own equivalence check of A3's and A4's routed netlists had ended with no answer. A bisection of the tree stage on A4's placement, writing a netlist after each step, found the first failing netlist right after ``repair_timing -setup``. The netlist after ``repair_design`` passed in 69 s; the one after setup repair ended with no answer after 256 s. The repair's log says why the checker then works harder:

.. code-block:: text

   [INFO RSZ-9903] Rebuilt 1583 cones of logic; equivalence checks take longer for it

Among the rebuilt cones are 19 of the 22 Booth products of the first half-band (``u_hb1.g_shared.high_i``). The checker follows the synthesis hints through to the synthesized netlist, and then 1,342 compare points of the routed netlist stayed open (``part last: 316287 nodes, 50439 goals, 1342 open``), so it found no relation between the registers. The netlist itself was not wrong: the routed netlist against the synthesized one, without hints, passed in 7 s. ``tools/equiv.sh`` now proves a netlist after synthesis in two jobs (commit 89892ad): the RTL against the synthesized netlist with the hints, as before, and then the synthesized netlist against the later one, without hints, with every compare point kept and clock gates compared as gates. Both jobs compare under the mode in which each power-up of the candidate acts as one of the golden, so the two together hold the later netlist to the RTL. On A6:

.. code-block:: text

   equiv: PASS in 70s, build/ssbv_fast/1_synth.v against the RTL
   equiv: PASS in 6s, build/ssbv_fast/checks/6_final.v against build/ssbv_fast/1_synth.v
   equiv: PASS, build/ssbv_fast/checks/6_final.v against the RTL in two jobs

The routed netlists of F12, X21 and L1 passed the two jobs too (88 + 8 s, 86 + 54 s and 56 + 7 s). On a copy of A4's routed netlist with one ``nand2`` changed to a ``nor2``, run by hand, the second job ended with no answer after 27 s, and the check failed. Naming the reset did not help: with both resets held for four cycles the one-job check still ended with no answer after 22.5 minutes, and the resets set only 75 of the 26,914 reference bits.

Sign-off record run T2
----------------------

``make fast-record SIGNOFF_FLAGS="-j 8"`` (``signoff run signoff/ssbv_fast.toml --record -j 8``) ran on A6 from 17:58 to 20:04 and wrote the fast grade's 20 figures to ``runs/signoff.csv``. The hand-off set was built beside it for about twenty minutes.

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  coverage     3 of 3 items passed, 646 s
   PASS  slack        30 of 30 items passed, 1654 s
   PASS  lvs          11 of 11 items passed, 2718 s
   PASS  clocks       16 of 16 items passed, 3832 s
   PASS  power        4 of 4 items passed, 4839 s
   PASS  drc          3 of 3 items passed, 4843 s
   PASS  ir           2 of 2 items passed, 6107 s
   PASS  routing      6 of 6 items passed, 6915 s
   PASS  gatesim      24 of 24 items passed, 7278 s
   PASS  mutants      2 of 2 items passed, 7524 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ssbv_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.113 ns in the functional mode at the slow corner and hold +0.042 ns at the fast corner (+0.220 and +0.149 ns at the slow and typical corners). The register clock slew is 114.7 ps at the typical corner, and the port skew at most 0.145 ns. Coverage is 99.65% of lines and 99.23% of branches. The workload at 20 cycles a sample and 6.510 ns draws 192.1 mW at the typical corner (134.8 mW internal, 57.2 mW switching, 48.8 mW of it in the clock network), and the static IR drop is 0.077% on VDD and 0.115% on VSS. The kit's DRC deck ran its 590 rules with no marker, without the extra rules. The twelve bench runs took 79.4 s of simulation on the shared machine.

Mutants caught 27 of 30 (90%, at least 85%) and 19 of 20 control mutants (95%, at least 70%), with four survivors:

.. code-block:: text

   survivor 2 (all): ssbv_pbch_multiplier.sv:35: u_pbch.u_multiplier.low1[4] stuck at 0
   survivor 11 (all): ssbv_lane.sv:143: bit 0 of a constant inverted in 'stage_valid[k-1]', in the logic of g_lane[8].u_lane.stage_valid
   survivor 26 (all): ssbv_clock_gate.sv:9: g_lane[0].u_lane.u_gate.test_enable stuck at 1 at pin SCE of g_lane[6].u_lane.u_gate.u_cell
   survivor 104 (control): ssbv_pbch.sv:512: 'state == EVM_CODE && evm_done' stuck at 1 as the condition of 'rec_data <= {beam, cell_id, ...}'

After T2 the bench patch gained ``evm_square`` in run 2 (commit a7a1a9a), which drives the SSB of ``short`` at two gains where the EVM quotient stands exactly on 91 squared. On the same draw, ``signoff run signoff/ssbv_fast.toml --only lock,design,bench,mutants -j 4`` then caught 28 of 30 and 19 of 20, and survivor 2 failed in run 2 with ``record EVM code 90, model 91``. Survivors 11, 26 and 104 change no port; the test plan gives the reasons (Mutants on the fast grade). The fast grade's netlists and DEF rebuilt unchanged with the new patch, since only the bench changed.

The grid current check on T2's IR analysis passed, with its self-test (``make LEVEL=ssbv_fast check-current current-selftest CURRENT_IR=build/signoff/ssbv_fast_record``): at 192.1 mW the worst use of the derated limit is 33.2% on VDD and 58.3% on VSS, both on Metal1.

Release run T3
--------------

``make -j 2 fast-signoff SIGNOFF_FLAGS="-j 8"`` ran in a clean clone of commit 193cb45 (T2's figures recorded, before ``evm_square``) with an empty home folder, from 20:10 to 22:27, 137 minutes. It built the block's layout for the pin-order check and the fast grade's from synthesis (A6 byte for byte: DEF b971171e, routed netlist a3c7d8b3), ran every own check of the fast grade with its self-test beside the release run, built the hand-off set with its port check and self-test, and then ran the grid current check on the release run's IR analysis:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 733 s
   PASS  clocks       16 of 16 items passed, 1308 s
   PASS  lvs          11 of 11 items passed, 2630 s
   PASS  drc          3 of 3 items passed, 3203 s
   PASS  ir           2 of 2 items passed, 6434 s
   PASS  gatesim      24 of 24 items passed, 7229 s
   PASS  mutants      2 of 2 items passed, 7330 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ssbv_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS current: every layer of VDD and VSS within 80% of the LEF limits at 192.1 mW

The sign-off process peaked at 22.3 GB. The machine stayed under 33 GB while T3 ran alone, and reached 46.4 GB for a minute when a clean clone's ``.ci/run`` started beside its DRC and LVS, which was then stopped (below, CI).

Memory
------

The machine's memory in use was sampled every 15 s with ``free``. At 17:49 it reached 47,952 MB, and the kernel stopped the process with the most memory, the sign-off process of a first record run on A5 (16.8 GB), 16 minutes in. Beside it ran the clean clone's block release run (``make -j 2 release-block SIGNOFF_FLAGS="-j 6"``, whose sign-off process held 15.1 GB), the first build with the new pins, a timing session and an equivalence job. Two whole sign-off runs of the large layouts side by side do not fit the machine's 48 GB with other work beside them, so ``make signoff`` now runs the fast grade's release after the block's and the derivative's streams, alone (commit cc55574), and the block's release run in the clone was stopped. With T2 running, the machine peaked at 36.1 GB, while the hand-off set and equivalence jobs ran beside it; from 19:29 the clean clone's CI ran beside it as well (below).

CI
--

``.ci/run`` ran in a clean clone of commit cc55574 with an empty home folder from 19:29 to 19:59, beside T2, and passed: 29 minutes 38 seconds, with every target of ``make ci`` including the fast grade's flow, bench, self-tests, own checks, pin order and equivalence. To keep T2 safe, its processes ran in a memory control group limited to 16 GiB, which they reached with file cache; no process was stopped. A clean clone of commit a7a1a9a, with ``evm_square`` in the bench patch, passed ``.ci/run`` again from 21:36 to 22:04 (27 minutes 39 seconds) beside the fast grade's release run, in a control group of 11 GiB; an earlier start of it was stopped after eleven minutes when the machine's memory in use reached 46.4 GB beside the release run's DRC and LVS. The clones' layouts and netlists equal the working copy's:

.. code-block:: text

   F12  6_final.def b598d210  1_synth.v 47f2d3a2  6_final.v 11db9824
   X21  6_final.def 2568fae9  1_synth.v 0df5b8a7  6_final.v 54b643cb
   L1   6_final.def 60c8f876  1_synth.v 9044b24f  6_final.v 3e3a4542
   A6   6_final.def b971171e  1_synth.v 0d517ef6  6_final.v a3c7d8b3
