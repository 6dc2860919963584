Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second set of cases came from another reading of the plan and the requirements. The table keeps each finding, the fix that is now in the specification, and the test or run that covers it. The last column says whether that test has run, and in which run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 24 19 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The lanes choose among bins several kHz apart and nothing removed the remaining offset before the FFT. 1 kHz from a bin centre leaves an EVM floor near 12%, and 7.5 kHz loses the wanted bin by 3.9 dB and breaks SSS and CRC.
     - serious
     - The peak carries the winning rotation's four segment sums. Their phase step gives the residual, and the NCO removes bin and residual before the FFT. A cyclic-prefix correlation adds a refinement. The record reports all three.
     - Testbench run ``offsets`` (bin centre and half a bin off, EVM and CRC against the generator's truth)
     - Run ``offsets`` passes in the sign-off bench (whole sign-off run 2)
   * - R2
     - Choosing LANES nearest 103,000 cells gives 8 on the plan's own estimates, with 16 correlations per window against 18 hypotheses and 13 macros.
     - serious
     - LANES stays at 9, the only value that gives 14 macros and 18 hypotheses per window. The first synthesis count is reported against the estimate. Other values build and step through the hypotheses over several sweeps.
     - First synthesis count in the plan, ``hyp_per_window`` in the workload run, and a run at LANES = 3 outside the sign-off bench
     - First synthesis count in the plan (Size). ``hyp_per_window`` 18 in the workload run of whole sign-off run 2. The LANES = 3 run gave 6 (testbench description)
   * - R3
     - Resets asserted asynchronously while the other clock runs clear settings at an arbitrary instant, hit a bank write's setup window, drop ``fwd_tvalid`` mid-cycle and hang AXI4-Lite accesses that reach a core in reset.
     - serious
     - Each reset is asserted and released on its own clock by its synchronizer, and flops are reset through their data inputs. Core accesses complete with SLVERR while STATUS.CORE_RESET is set.
     - Testbench reset runs: each reset alone and both together, mid-traffic, at the minimum length, in each cycle of a bank write and a statistics read
     - Runs ``resets`` and ``reset_sweep`` pass in the sign-off bench (whole sign-off run 2)
   * - R4
     - Bank loads behind the lane's clock gate are lost while the lane is disabled, and the search never finds a PSS.
     - serious
     - The bank is clocked ahead of the lane's gate.
     - Testbench run loading every bank with the search disabled, then searching
     - Run ``workload`` passes in the sign-off bench (whole sign-off run 2)
   * - R5
     - The floorplan as drawn did not fit the kit's macro sizes, and the east field held two thirds of the decode chain.
     - serious
     - A to-scale region table for a 3,450 x 1,725 um die, with the decode chain in the east field and the eastern north band.
     - Placement run of the full netlist with the region script, picture and utilization per region
     - Placement run P1: the region picture and the utilization of each region are in its record
   * - R6
     - An outline sized from the synthesized netlist counts plain flops. The scan swap adds 0.33 mm2 and makes 68%, and the ring row is wider than that core.
     - serious
     - Flops are counted at the scan-flop area, and the width is at least the ring row with its halos.
     - Floorplan check script after the scan swap, in CI
     - The floorplan check runs in CI: 61.9% after the scan swap, 3,602 x 1,807 um (flow run 6)
   * - R7
     - A clock tree built to the grade's 0.4 ns at the slow corner fails the sign-off limit of 150 ps at registers' clock pins at the typical corner.
     - serious
     - The tree is built to 0.2 ns at the slow corner, and a clock gate drives at most about 30 fF before a buffer.
     - Clock slew script on the routed layout at every corner and mode, and the sign-off clocks check
     - Clock slew check at every corner and mode on flow run 6: worst 0.234 ns at the slow corner against 0.4, 34 tree pins over the 0.2 ns build target. The sign-off clocks check passes (whole sign-off run 2)
   * - R8
     - Clock trunks cannot cross the bank rows on Metal5, which runs east-west, and a bank leaves no straight Metal4 track.
     - minor
     - North-south nets cross in aligned gaps kept as Metal4 corridors, or around the row ends.
     - Trunk layer script and the congestion map of the first routing
     - Trunk check on flow run 6: 3,613 trunk nets on the rule and on Metal4 and Metal5. Congestion map in run record R2: one gcell one track over at the east end of the north bank row
   * - R9
     - A one-cycle core event launched on a core edge that is not a ``clk_cfg`` edge is never sampled, and a one-cycle register strobe is seen in two core cycles and acts twice.
     - minor
     - The core keeps a phase flag. Events are held to the next phase cycle, and strobes act only in the phase cycle.
     - Testbench run with events in each core phase and a counting strobe
     - Run ``phases`` passes in the sign-off bench (whole sign-off run 2)
   * - R10
     - A serial SSS search of one hypothesis per pass takes 43,008 cycles, more than the whole decode budget.
     - minor
     - The 30,000 cycles are split between the steps, and the SSS unit tests several hypotheses per pass.
     - Decode time figure of the workload run against the split
     - Decode time 13,780 cycles in the workload run (whole sign-off run 1)
   * - R11
     - A span of 822 windows or more swallows the next SSB's PSS six symbols later.
     - minor
     - SPAN is bounded at 64 windows.
     - Testbench run with two SSBs six symbols apart
     - Run ``two_ssb`` passes in the sign-off bench (whole sign-off run 2)
   * - R12
     - At LANES = 7 or fewer a 2:1 outline at 62% is narrower than the ring row.
     - minor
     - The width is the larger of the 2:1 width and the ring row with its halos.
     - Floorplan script at LANES = 3, placement only
     - Run R5: at LANES = 3 the ring row sets the width (3,338 um against 3,027 um at 2:1) and placement is legal. The aspect limit then sets the height, so the core starts at 56.0% instead of 62%, the one floorplan target missed there

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 24 19 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A flop reset through its asynchronous pin changes when the reset tree arrives, about 4 ns after the edge, so ``fwd_tvalid`` and flops that feed the other domain move outside their timed window on paths that timing analysis does not follow past the recovery check.
     - serious
     - Every flop is reset through its data input from its domain's synchronizer, and clock gates open while the domain is in reset. The reset port reaches only the synchronizer's first flop.
     - Timing of the reset nets as ordinary data paths, and the testbench reset runs
     - The sign-off slack check passes at every corner and mode (whole sign-off run 2), and the reset runs pass
   * - S2
     - With L_max = 4 the PBCH DMRS is seeded with i_SSB + 4 n_hf, so beam 1 in the second half frame matches hypothesis 5. Treating the hypothesis as the beam index names beam 5 and descrambles from the wrong offset, and the CRC fails on a healthy beam.
     - serious
     - LMAX4 selects L_max. For L_max = 4 the beam is the hypothesis modulo 4 and n_hf the hypothesis divided by 4, and descrambling uses the beam. The generator covers both half frames and both L_max values.
     - Testbench runs ``halfframe`` and ``lmax8``
     - Runs ``halfframe`` and ``lmax8`` pass in the sign-off bench (whole sign-off run 2)
   * - S3
     - Nothing defined the end of a sweep. Counting records mixes two periods when a beam is missing, and closing on the beam index wrap never closes when the transmitter stops.
     - serious
     - A free-running sweep timer with a programmable period, aligned once to a detected SSB, closes every sweep and marks expected beams without a record as missing.
     - Testbench run ``missing`` with one missing beam and then total loss
     - Run ``missing`` passes in the sign-off bench (whole sign-off run 2)
   * - S4
     - HB1 had no stopband requirement. Loaded subcarriers out to 2.25 MHz fold onto the PBCH at -1.8 MHz after decimation, and stimulus with only an SSB and noise hides it.
     - serious
     - HB1 passes 1.8 MHz and rejects 2.04 MHz and above by 44 dB with 71 taps, time-shared within the PSS latency budget. The stimulus carries loaded neighbouring subcarriers.
     - Response in the specification, and every testbench case with neighbours
     - Every case carries loaded neighbours; the bench passes (whole sign-off run 2)
   * - S5
     - The east output budget ignored the clock insertion delay, which would leave 0.26 ns for the output register after a 3.0 ns tree.
     - serious
     - Port budgets count from the mean clock arrival at the registers, as the framer's clock is aligned to it, so the insertion delay is not charged to the output path.
     - Output delay in the constraints and the post-layout timing run
     - The sign-off sdc and slack checks pass with the port budgets counted from the mean arrival (whole sign-off run 2)
   * - S6
     - Toggle crossings for core events make a false event when one domain alone is reset after an odd number of events.
     - serious
     - Events are pulses held to the next phase cycle with a reset value of 0, never toggles.
     - Testbench run with each reset alone after odd and even event counts
     - Run ``phases`` passes in the sign-off bench (whole sign-off run 2)

Corrections after the first full pass
-------------------------------------

A reading of the routed block against the plan found three more faults. None eases a requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 24 19 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The plan asked for 16 chains, each in one clock domain, within 10%. The register side has 324 flops against 23,412 on ``clk_core``, so both rules cannot hold (chains of 324 to 1,561 flops, flow run 6).
     - minor
     - The register side's flops head chain 15, which passes into ``clk_core`` flops through a lockup latch on the launching clock. All 16 chains are within 10%.
     - Floorplan and scan check, scan shift through every chain of the routed netlist, shift-mode timing at every corner
     - Flow run F12: 16 chains of 1,488 to 1,489 flops, and the scan shift passes through all 16 on the routed netlist. Shift-mode slack at every corner in whole sign-off run 5, the release run (R8)
   * - C2
     - The grade's 6% aging stacks on the 5% OCV. Adding them (1.11) reads a late path 0.3% short of stacking them (1.113).
     - minor
     - Late derate 1.113 on cells and nets, early 0.95.
     - Whole sign-off run on the routed block with the changed constraints
     - Whole sign-off run 5 on flow run F12, the release run (R8), with the late derate of 1.113: setup +0.491 ns at the slow corner in sign-off run 4b
   * - C3
     - A silent window detects. With digital silence or noise of about one LSB the limit *thr* x (*E* >> 8) is 0, every window detects, and the all-zero decode passes the CRC, so a dead observation path hides the missing beams.
     - serious
     - Detection needs *E* >= 4,096 and a metric strictly above the limit, and a decode with zero reference power reports CRC fail. The specification, the decode model and the RTL changed together, under RTL freeze.
     - Testbench runs with all-zero samples and with one-LSB noise
     - Run ``missing`` with a sweep of zeros and a sweep of one-LSB noise: no report, no record, every beam missing. It failed on the RTL before the change and passes after it (run record R7)


Review of the release 1.1 change
--------------------------------

The beam-quality alarm of release 1.1 and the plan to add it as an ECO on the released layout were reviewed by one reviewer who had no part in the change. The review read the requirements, the plan, the interface description, the specification, the integration notes, and the report unit and register file RTL as built. Nothing was run for it. The fixes are now in the interface description and in the specification (SSB verifier specification, Release 1.1 ECO). Each status names the run that covered the finding on ECO layout X21, the one released (run record R9).

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 24 19 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - An EVM_ALARM raised for each record cannot be tied to the snapshot that holds its beam. An alarm record in the cycle before a close counts in the closed sweep and one in the closing cycle counts in the next, yet both reach IRQ_STATUS at the ``clk_cfg`` edge of SWEEP_DONE. Software that reads SNAP_ALARMS then misses the second beam, and software that waits for the next close has lost the first sweep's bitmap.
     - serious
     - EVM_ALARM is raised by the close of a sweep whose live alarm count is not zero, at the same ``clk_cfg`` edge as SWEEP_DONE, and never inside a sweep.
     - Testbench run ``alarm_close``, with an alarm record in the cycle before, in and after the closing cycle. EVM_ALARM and SNAP_ALARMS must agree with the model in each case
     - Passes in the bench of the ECO's sign-off record run (bench run 9, ``phases,alarm_close``), with records counted in the closing sweep and in the next; it fails on the release 1.0 RTL
   * - E2
     - With every new flop behind a clock gate, IRQ_STATUS[5] is clocked about 0.1 ns after its ungated siblings (a drive-1 gate at the fast corner). The tightest ``clk_core`` to ``clk_cfg`` hold at the fast corner leaves 0.102 ns on flow run F12 (hand-off run H3), and the integration notes allow chip assembly 0.10 ns between the clock pins. A hold repair to the sign-off's zero alone would lose the alarm once the parent uses that allowance.
     - serious
     - New flops keep the clocking that the patched synthesis gives them, so a flop with ungated siblings stays ungated. Every transfer between the clocks keeps at least 0.10 ns of hold slack at the fast corner by the project's own script, and the integration notes give the allowance again from the ECO's run.
     - The project's cross-clock hold script on the ECO layout, seen to fail on a bad input, and the clock table of the integration notes
     - 0.104 ns core to cfg and 0.180 ns cfg to core on X21 with the fast corner's hand-off parasitics (0.102 and 0.169 ns on F12; 0.103 and 0.185 ns on X18). It fails with a raised allowance and with missing parasitics. The first layout that met every other target left 0.095 ns, which led to the rule that a clock leaf of registers with under 0.15 ns of hold takes no new sink
   * - E3
     - The ECO had no target of its own that could fail. Its counts were only recorded, so an ECO that rebuilt the whole register file or rerouted hundreds of released nets would have passed.
     - minor
     - The ECO's own sign-off configuration sets goals: no released cell moved, and maxima on cells added, cells removed and nets rerouted. The maxima are set from the patched synthesis before the first ECO layout and are not raised after it.
     - Whole sign-off of ``ssbv_eco1``, with its frozen table and goals
     - ``frozen`` passes on X14, X17, X18 and X21 (no released cell moved, 389 removed cells listed), and the goals held in the record runs on X14 and X21 (R9). The maxima were set after the first three ECO layouts had been seen, not before the first
   * - E4
     - New ``clk_cfg`` flops stitched by location can join a ``clk_core`` chain that has no lockup latch, which the floorplan check fails. Placed behind the latch of chain 15 they would need a second latch.
     - minor
     - New ``clk_cfg`` flops join chain 15 ahead of its lockup latch, and new ``clk_core`` flops join the other chains.
     - Floorplan and scan check, and scan shift through every chain of the ECO netlist
     - Both pass on X21: 16 chains of 1,497 to 1,500 flops, the 10 new ``clk_cfg`` flops in chain 15 ahead of its last released register-side flop, one lockup latch. On X17 the scan shift broke two chains, since some new flops took their scan enable from a net that carries its complement
   * - E5
     - With the register table only in the patch, the committed interface description would still describe release 1.0 (SLVERR at 0x02C, ID revision 0x01) while the block handed off answers otherwise.
     - minor
     - The documents change in place, and every new field is marked with ID revision 0x02. The patch holds RTL, testbench and model only.
     - Interface description and integration notes at release 1.1
     - The interface description marks every new field with revision 0x02, and the integration notes have a section on release 1.1

Review of the release 1.2 derivative
------------------------------------

The derivative's plan was read against the requirements, its limits, and the specification, testbench, floorplan script and checks as built for nine lanes. Nothing was run for the review. None of the fixes eases a requirement. The status column names the runs of the derivative's flow run L1 (run record R10).

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 24 19 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The released testbench built at LANES = 3 fails. After reset the search is in step 0 (N_ID2 = 0), while the workload's case has N_ID2 = 1 and most other cases N_ID2 = 2, so no window detects and the record checks fail. The model's step moved only in the LANES = 3 side run, and that run's ``ssbv #(.LANES(3))`` is a parameter override, which the sign-off bench refuses.
     - serious
     - The lane count comes from one define, with no override. The model advances its step as the design does, each case run first steps the search to its case's N_ID2 with SWEEP_CLOSE, and the step checks join existing run entries, so the bench keeps 12 runs.
     - The derivative's sign-off bench at LANES = 3, with the step checks
     - Passes in sign-off record run S1 and in the derivative's function run: 12 of 12 runs, ``rtl_simulation_s`` 33 s, ``hyp_per_window`` 6; the released bench built at LANES = 3 failed 9 of 12 runs (R10, testbench description)
   * - D2
     - With three lanes and the unit's cell found in step 1, the next two closes move the search to N_ID2 = 2 and then 0. Neither finds the cell, so two sweeps in three show every expected beam missing, no record and no EVM_ALARM. A healthy unit looks like a total loss, and a real loss or alarm is seen only every third sweep.
     - serious
     - Where there is more than one step, a close advances the step only if the closing sweep had no record, and a core reset returns it to step 0. Each snapshot gives the step that its sweep searched in SNAP_MISSING[17:16], which reads 0 at LANES = 9.
     - Testbench run at LANES = 3: the cell found, then several sweeps with every beam reported and none missing, and a sweep without the cell moving the step on
     - Passes in S1: ``alarm_close`` holds step 2 over several sweeps with every beam reported, and ``missing`` moves on after its noise sweep. A copy of the RTL whose every close advances failed 10 runs (testbench description, Three-lane derivative)
   * - D3
     - The lane count would be set in three places (make's LANES for synthesis, the design file for the bench, nothing for equivalence and the four-state run), so equivalence fails on the three-lane netlist, and without the define a nine-lane bench passes every one-sided locked bound (6 or more hypotheses, 895,000 um2 or more of macros).
     - serious
     - One define in the derivative's design file, read by synthesis, the bench, equivalence, the four-state run and the scan shift. Make takes the lane count from the same define and refuses a LANES given on its command line. The locked limits bound ``bench_hyp_per_window`` to exactly 6 and the macro area to 895,000 to 900,000 um2.
     - Locked limits, and equivalence of the derivative's routed netlist in CI
     - Synthesis (96,489 cells, 8 macros), the bench, the four-state run, equivalence and the scan shift read the define. Equivalence of L1's routed netlist with the derivative's RTL passes, and the synthesized netlist against release 1.1's nine-lane RTL fails. The goals of S1 hold ``bench_hyp_per_window`` at 6 and the macro area at 898,977 um2 (R10)
   * - D4
     - The released floorplan script and checks are written for nine lanes. The ring-row check requires a 3,338 um core, the outline check is bound at 6.54 mm2, the routed-layout check requires 14 macros, and five bank columns scaled to a 3,070 um die leave about -22 um between banks, so banks 0 and 1 overlap.
     - serious
     - The script and checks take the macro count (LANES + 5), the ring block's fit and the outline bound from the level being built. Bank columns are placed for the banks that exist, with gaps of at least 40 um.
     - Floorplan and scan check and routed-layout check on the derivative, each seen to fail on a bad input
     - The floorplan and routed-layout checks pass on L1, and their self-test fails on a placed layout without one bank (7 macros of 8), a core narrowed below the ring block's 1,689 um, and a limits file with a lowered bound. The bank columns stand 40.32 um apart (R10)
   * - D5
     - The 0.10 ns clock-pin allowance was measured only by the ECO's cross-clock hold check. On a derivative with a new clock tree, a cross-clock hold slack of 0.06 ns passes the sign-off, which takes the pins as aligned, and fails in the parent at 0.10 ns of pin skew.
     - minor
     - Every own check of release 1.1 runs on the derivative, the cross-clock hold check at 0.10 ns among them, and the integration notes give the allowance again from the derivative's run.
     - Cross-clock hold check on the derivative's layout, with its bad input
     - 0.154 ns core to cfg and 0.153 ns cfg to core on L1, with the fast corner's hand-off parasitics; the check fails with a raised allowance and with missing parasitics, and the integration notes give the allowance from L1 (R10)

Review of the release 1.3 fast grade
------------------------------------

The fast grade's plan was read against the requirements, its draft limits and the whole architecture, with the periods, the path budget, the derated SRAM reads, the area headroom and the cycle budgets recomputed. Nothing was run for the review. None of the fixes eases a requirement. The status column names the runs of run record R11.

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 24 19 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Release 1.1 has 147,933 synthesized cells and the sign-off fits this machine up to about 150,000. The plan allowed 10% more cell area, about 162,000 cells, and the lanes' registers alone come to about 1,100 flops before the faster clock's buffers. Fewer lanes, the only remedy in the requirements, loses the 18 hypotheses per window.
     - serious
     - A budget of 160,000 synthesized cells; synthesis of release 1.1's RTL at 6.510 ns by unit before any RTL change; the plan returns to review if the fast grade does not fit; the sign-off's time and peak memory recorded on its first whole run.
     - Synthesis report of the trial and of the fast grade; first whole sign-off run
     - The trial gave 151,033 cells (R11, Synthesis of release 1.1 at 6.51 ns), the frozen fast grade 152,628 with 26,833 registers (T2). Sign-off record run T2 on A6, the first whole run, took 126 minutes at 8 jobs; its process peaked at 22.0 GB and the machine at 36.1 GB with other jobs beside it, and two whole runs side by side took the machine to 47.95 GB (R11, Memory)
   * - F2
     - At 6.510 ns the release's +0.49 ns becomes about -0.69 ns, so every path under 1.2 ns of slack at 130 MHz fails, but the plan named only the groups within 0.6 ns and gave logic the whole 6.28 ns. Placed timing has ideal clocks and misses skew and the derate on unshared clock paths, which costs transfers between the clocks up to 0.49 ns.
     - serious
     - The registers are decided from a timing run of release 1.1's routed layout X21 at 6.510 ns with its clock tree, parasitics and derates; every path under 0.3 ns of slack gets a register, cross-clock transfers included, inside one domain; the budget is 6.28 ns a path and about 5.3 ns for logic and wire.
     - Timing run of X21 at 6.510 ns by unit, in the run record; routed timing of the fast grade
     - ``make LEVEL=ssbv_fast x21-paths``: -0.625 ns, 2,619 endpoints in 31 unit pairs (R11). Every pair has a change but the paths listed in the specification (Release 1.3 fast grade), each with its reason. On A6 the flow's routed timing gives +0.195 ns of setup and the sign-off's +0.113 ns (func, slow corner) in record run T2
   * - F3
     - The released bench paces samples 17 cycles apart (every 16th 16), so windows come 67 or 68 cycles apart, never 64 and never 80. A lane stage costing one cycle a window passes every run, and the power is measured at 9.07 Msps instead of 7.68.
     - serious
     - The fast grade's bench is release 1.1's with a bench patch written before the RTL changes: a spacing plusarg defaulting to today's pacing, the workload at 20 cycles and the grade's clock, and a run at 16 cycles for several hundred windows; twelve runs at most.
     - The fast grade's bench, with the spacing run seen to fail on a lane that loses a cycle a window
     - The patch keeps twelve runs; ``min_spacing`` searches 833 of 833 windows on the fast grade's RTL and fails on a copy whose lane takes a window only every 65 cycles (``SNAP_WINDOWS 417, expected 833``), while the eleven other runs pass on that copy (``make LEVEL=ssbv_fast fast-bench-selftest``; test plan, Fast grade)
   * - F4
     - After the derated bank read (5.71 ns) only 0.57 ns of the 6.28 ns remain for setup, wire and clock; the plan gave the bank's clock 0.3 ns of lateness, which with the derate on unshared branches leaves about 0.12 ns.
     - minor
     - Each bank's clock pin is reached no later than its capture flops', less the derate on unshared branches; the routed timing of all nine bank reads is checked.
     - Routed timing of the nine bank read paths, in the run record
     - Each bank and its read registers get a small tree of their own after the clock tree, whose leaf stage gives the bank its lead (Release 1.3 fast grade, Bank clocks). On A6 every bank leads by +0.175 to +0.208 ns, with read slacks of +0.221 to +0.355 ns, in the bank-read check, and the skew over both trees and the macros is 0.398 ns; the check fails with 0.5 ns added to bank 0's clock wire (R11, Bank reads on A6)
   * - F5
     - The draft die bound of 7,000,000 um2 is the requirements' ceiling, and a 7 mm2 outline holding release 1.0's cells starts at 57.6%, which still passes.
     - minor
     - At the fast grade's RTL freeze the bound becomes its die at 62% plus 0.5%, never above 7,000,000 um2; the floorplan check holds 62% meanwhile.
     - Locked limits at freeze; floorplan check
     - The floorplan check holds 61.9% after the scan swap on the fast grade's outline, 6,842,175 um2. The locked limits still give 7,000,000 um2; the frozen die at 62% plus 0.5% is 6,876,386 um2, which the locked limits do not yet carry (README, open items)
   * - F6
     - The plan let the pipeline changes be a define in the released RTL, which it also called locked.
     - minor
     - The changes are a patch applied to a copy, as for the derivative; the released RTL stays untouched.
     - Byte-for-byte rebuild of releases 1.0, 1.1 and 1.2
     - The changes are ``derivative/fast.patch``. A clean clone of commit 450bb68 rebuilt F12 and X21 byte for byte (DEF, synthesized and routed netlists), and after the floorplan's pin-order step the working copy at commit f49d335 rebuilt F12, X21 and L1 byte for byte (DEF and both netlists of each; R11, Releases 1.0 to 1.2 after this record's changes)
   * - F7
     - The plan said only internal latencies grow, but a register on the way to ``pss_`` or ``rpt_`` adds a cycle there, under the same ID as release 1.1.
     - minor
     - PSS reports may come later within 80 cycles and records within the decode budget; the integration notes give both releases' measured latencies.
     - Bench figures; integration notes
     - PSS report 50 cycles (43 in release 1.1) and decode 13,806 cycles (13,780) on the bench; the integration notes give both (Integrating the SSB verifier, Release 1.3)
