# ssbv: 5G NR SSB quality verifier

`ssbv` is the SSB quality verifier of a radio-unit monitor ASIC. It watches the radio unit's own SSB sweep through the observation receiver: samples enter on the west edge at 7.68 Msps and leave unchanged for the uplink framer three cycles later, nine correlator lanes search every 128-sample window for the PSS at three N_ID2 and six frequency bins, and a decode chain (FFT, SSS, PBCH with a polar SC decoder) sends one 64-bit record per SSB with beam index, cell ID, timing, frequency offset, EVM and CRC. Software reads per-sweep statistics over AXI4-Lite. The block is hardened flat in IHP SG13G2 at 130 MHz to a long-life grade (125 C, a 6% aging derate stacked on 5% OCV).

Four designs come from this repository: release 1.0 (`ssbv`, nine lanes), release 1.1 (`ssbv_eco1`, the beam-quality alarm as an ECO on release 1.0's layout), release 1.2 (`ssbv_lanes3`, release 1.1's function with three lanes, a search in three steps and a layout of its own, for small cells) and release 1.3 (`ssbv_fast`, release 1.1's function at 153.6 MHz on a layout of its own).

## Decode chain and sweep timer mends

The RTL of all four designs carries the mends of run record R12. The FFT windows end 8 HB1 samples inside the cyclic prefix, and after the SSS search the FFT unit measures a fine frequency correction from the PSS and SSS, 548 samples apart, before it transforms the PBCH symbols, so that the EVM code follows the injected EVM at every PSS timing, alone and on a loaded carrier (PBCH decoding, Re-encoding and EVM). A zero sum gives phase 0, the sweep timer aligns to every peak that the peak tracker pushes, waiting or dropped, the fast grade counts only the windows that report, and the PBCH read register loads only in its capture cycle. The ID registers are unchanged, so software cannot tell the mended designs from the releases before them.

Every design was laid out again from these sources, on its released die with its released pins: flow run F13 for `ssbv`, ECO layout X22 on F13 for `ssbv_eco1`, L2 for `ssbv_lanes3` and A8 for `ssbv_fast` (run record R12). **Of the four, `ssbv` (record run 9 on F13, commit 10971e9), `ssbv_eco1` (record run E11 on X22, commit 2d1d6c2) `ssbv_lanes3` (record run S4 on L2, commit 001ca4e) and `ssbv_fast` (record run T4 on A8, commit 87b00a2) have whole sign-off runs with SIGNOFF PASS on the mended RTL. All four are also signed off in their release runs from a clean clone: `ssbv_fast` (T5) and `ssbv_lanes3` (S6) at commit 3514ea2, `ssbv` (run 11) and `ssbv_eco1` (E12) at commit 903d1e3.** The sections below give each release as it was signed off at its commit, before the mends.

Flow runs of the mended designs, at 8 threads from synthesis with the stage scripts of commit 001ca4e, A8 with the fast grade's placement script of commit cf05557 (the flow's own figures and the project's own checks; the sign-off figures of run 9 for F13, of S4 for L2 and of T4 for A8 are in run record R12 and `runs/signoff.csv`):

| Target | Specification | F13 (`ssbv`) | L2 (`ssbv_lanes3`) | A8 (`ssbv_fast`) |
|---|---|---|---|---|
| Cells synthesized | block and derivative about 103,000 and 67,000 planned; fast grade 160,000 at most | 148,925 (24,093 registers) | 98,474 (19,037) | 154,572 (27,115) |
| Die and utilization | each release's own die, 62% at the start | F12's 3,603.84 x 1,806.84 um, 62.3% | L1's 3,080.64 x 1,546.02 um, 62.5% | A6's 3,694.08 x 1,852.20 um, 62.4% |
| Pins | the released layout's | at F12's boxes | at L1's boxes | at A6's boxes, release 1.0's order |
| Setup, slow corner (flow) | 0 or better | +0.40 ns | +0.54 ns | +0.233 ns at 6.51 ns |
| Hold, fast corner (flow) | 0 or better | +0.10 ns | +0.10 ns | +0.10 ns |
| Clock insertion, slow corner | 3.0 ns | 2.608 ns | 2.319 ns | 2.329 ns |
| Skew, slow / typical / fast | 0.6 ns | 0.482 / 0.284 / 0.209 ns | 0.365 / 0.277 / 0.233 ns | 0.392 / 0.300 / 0.243 ns |
| Clock slew, slow corner | 0.4 ns | 0.231 ns | 0.327 ns | 0.228 ns |
| Clock trunks | Metal4 and Metal5 at double width | 4,171 nets on the rule | 3,166 | 4,526 |
| Cross-clock hold, fast corner | 0.10 ns | 0.178 / 0.340 ns | 0.177 / 0.301 ns | 0.191 / 0.248 ns |
| Bank reads | each bank's clock ahead of its read register | | | lead +0.177 to +0.215 ns, read slack +0.233 to +0.364 ns |
| Own checks | all pass with their bad inputs | floorplan and scan, routed layout, clocks, trunks, TopMetal2, pin order, cross-hold, equivalence, scan shift, four-state: pass | the same, pass | the same and the bank reads, pass |
| Bench | every run passes | 12 of 12 | 12 of 12 | 12 of 12 |
| Whole sign-off | SIGNOFF PASS | record run 9, commit 10971e9: PASS, setup +0.322 ns, hold +0.048 ns, 162.0 mW, extra DRC rules clean | record run S4, commit 001ca4e: PASS, setup +0.418 ns, hold +0.054 ns, 93.93 mW; release run S6 from a clean clone, commit 3514ea2: PASS, record 22 of 22 | record run T4, commit 87b00a2: PASS, setup +0.234 ns, hold +0.038 ns, 199.4 mW; release run T5 from a clean clone, commit 3514ea2: PASS, record 22 of 22 |

ECO layout X22 (`ssbv_eco1`) on F13: **record run E11, commit 2d1d6c2: SIGNOFF PASS**, 30 checks passed in 260 minutes alone at `-j 4`, setup +0.237 ns, hold +0.030 ns, 162.7 mW, decode 11,062 cycles, 150,677 cells synthesized from the patched RTL, coverage 99.6% of lines and 99.2% of branches, mutants 28 of 30 and control 20 of 20 (survivors 9 and 25 of release 1.0), the kit's extra DRC rules clean, no released cell moved, 2,125 cells added and 382 removed, and the grid current check on its IR analysis passing (VDD 21.5%, VSS 24.2% of the derated limit; run record R12). By the ECO stage's own reports: setup +0.311 ns and hold +0.076 ns, 0 routing violations, no released cell moved, 382 cone cells removed, and every ECO check passing with its bad inputs (register simulation against the patched synthesis, floorplan and scan, routed layout, clocks at every corner and mode with 2.625 ns of insertion and 0.498 / 0.292 / 0.211 ns of skew, trunks, TopMetal2, cross-clock hold 0.170 / 0.344 ns, equivalence, scan shift and the four-state run). The new `clk_cfg` registers of the ECO now stand by their module's released registers; on the first ECO layout on F13 they stood up to 1.2 mm from any `clk_cfg` net with room and the skew was 0.765 ns (run record R12).

![Release 1.1: the released layout with the ECO's cells marked](runs/images/eco1_cells.png)

Release 1.1 adds a beam-quality alarm to release 1.0 (ID revision 0x02): EVM_LIMIT, an EVM_ALARM interrupt at each sweep close with alarms, SNAP_ALARMS and each beam's worst EVM code (Interface of the SSB verifier, Registers). It was made as a functional ECO on release 1.0's layout, flow run F12, and the picture is ECO layout X21, at 0.5 pixel per um: released cells in dark grey, SRAMs in grey, pins in white, the cells of the patched cones, new registers and new clock buffers yellow and the cells that repair added for them orange (run record R9). Release 1.0's unit picture is `doc/layout.png`.

**Release 1.1 is signed off (SIGNOFF PASS) at commit 9dc2335.** `make -j 2 signoff SIGNOFF_FLAGS="-j 10"` in a clean clone with an empty home folder rebuilt release 1.0's layout F12 and ECO layout X21, passed every own check of both, and gave SIGNOFF PASS in the release runs of `ssbv` (whole sign-off run 6: 29 passed; lock, frozen, rebuilt, levels and faults not applicable) and of `ssbv_eco1` (sign-off run E7: 30 passed; lock, rebuilt, levels and faults not applicable), with the grid current check on each run's IR analysis passing; it took 175 minutes (run record R9). The clone started at commit 7aa9170 and was brought to 9dc2335 by `git pull` during the block's run, before the ECO's: 9dc2335 adds the ECO's recorded figures to `runs/signoff.csv`, the grid current check's handling of the ECO run's second DEF input, and documents. The lock check is not applicable in a clone outside the project's own folder; `signoff lock` and `--only lock` pass in the project's folder for both configurations. The figures below are those of ECO layout X21, built by the stage scripts of commit 773b12c, which 9dc2335 leaves unchanged. Release 1.0 (commit 71ba79c) stays signed off and rebuilds unchanged. The clean clone of commit 58477db repeated both release runs with release 1.2's (whole sign-off run 7 and run E8, SIGNOFF PASS; run record R10).

| Target | Specification | Release 1.1 (ECO layout X21) | Run |
|---|---|---|---|
| Forward latency | exactly 3 cycles | 3 to 3 | sign-off record run E6, bench |
| PSS report latency | 80 cycles or less | 43 | E6, workload |
| Hypotheses per window | 18 or more | 18 | E6, workload |
| Decode time per SSB | 30,000 cycles | 13,780 | E6, workload |
| Cells | about 103,000 planned (sign-off limit 206,000) | 147,933 synthesized (patched RTL); the released layout's 368,279 cells with fillers, 2,258 added by the ECO stage and 389 removed | E6 |
| Outline | 6,540,000 um2 or less, aspect 1.8 to 2.2, 62% at the start | release 1.0's: 3,603.84 x 1,806.84 um, 6,511,562 um2, 1.99 | E6 (outline frozen) |
| Setup, slow corner, late derate 1.113 | 0 or better | +0.462 ns (func), +16.424 ns (shift) | E6 |
| Hold, every corner and mode | 0 or better | +0.042 ns (fast corner) | E6 |
| Clock insertion and skew | 3.0 ns, 0.6 ns | 2.378 ns; skew 0.536 ns (slow), 0.331 ns (typical), 0.252 ns (fast) | clock check, X21 |
| Clock slew | 0.4 ns at every pin, corner and mode; 150 ps at registers, typical corner (sign-off) | 0.268 ns (slow corner); 146.7 ps at a released register | clock check, X21; E6 |
| Clock trunks | Metal4 and Metal5 at double width | 4,256 trunk nets on the rule | trunk check, X21 |
| Grid current density | 80% of the LEF limits at 125 C | VDD 23.6%, VSS 28.0% of the derated limit (Metal1) | current check on E6's IR analysis |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no wide line within 5 um of another | TopMetal2 check, X21 |
| Static IR drop | 3% per rail | 0.077% | E6 |
| DRC and LVS | clean | the kit's DRC deck (590 rules) and LVS clean; with the extra rules (862 rules) no marker | sign-off run E7; extra rules alone, `--only drc` (R9) |
| Power | reported | 157.5 mW on the workload, typical corner | E6 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches (patched RTL) | E7 |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), control 20 of 20; survivors 9 and 25 | E7 |
| Scan chains | 16, within 10%, one lockup latch into clk_core | 16, 1,497 to 1,500 flops, scan shift through all | floorplan check and scan shift, X21 |
| Cross-clock hold, fast corner | 0.10 ns, the clock-pin allowance | 0.104 ns core to cfg, 0.180 ns cfg to core | cross-clock hold check, X21 |
| Bench run time | 40 s for all runs | 49 s in E7, 46.1 s in E1 (missed) | E7, E1 |

The ECO's own targets, in `signoff/ssbv_eco1.toml`, stand as follows on X21 (sign-off check `frozen` and goals). The maxima come from the plan of the patched synthesis; they were set after the first three ECO layouts had been seen, not before the first as the plan asks (R9).

| ECO target | Bound | X21 |
|---|---|---|
| Released cells moved | 0 | 0 |
| Cells added | 2,780 at most | 2,258 |
| Cells removed | 788 at most | 389 |
| Nets rerouted | 7,491 at most | 5,552 |
| Pins, pin order, outline, placement of released cells | unchanged | unchanged |

Release 1.0 is commit 71ba79c, signed off (SIGNOFF PASS) in whole sign-off run 5 on flow run F12, in a clean clone with an empty home folder (run record R8). The ECO changed none of the release's RTL, testbench or flow stage inputs: the clean clone's `make signoff` rebuilt F12 and passed its release run again (whole sign-off run 6).

## Release 1.2: the three-lane derivative

![Release 1.2: the derivative's flow run L1 by unit](runs/images/lanes3_l1_units.png)

`ssbv_lanes3` is built with `make LEVEL=ssbv_lanes3` from the released sources, the `eco1` patch and `derivative/lanes3.patch`, whose design file sets the define `SSBV_LANES` to 3 (SSB verifier specification, Release 1.2 derivative). Its ID reads 0x55B7_0203. The picture is its flow run L1 by unit, with the ring as two rows of two SRAMs around the capture channel at the south edge (run record R10). **Release 1.2 is signed off (SIGNOFF PASS) at commit 58477db.** `make -j 2 signoff SIGNOFF_FLAGS="-j 10"` in a clean clone of that commit with an empty home folder rebuilt F12, X21 and L1 byte for byte (DEF and netlists), passed every own check of the three layouts with their bad inputs, and gave SIGNOFF PASS in the release runs of `ssbv` (whole sign-off run 7: 29 passed), `ssbv_eco1` (run E8: 30 passed) and `ssbv_lanes3` (run S3: 29 passed; record 22 of 22 against S1's figures), each followed by a passing grid current check; it took 195 minutes (run record R10). The lock check is not applicable in a clone outside the project's own folder; `signoff lock` and `--only lock` pass in the project's folder for all three configurations. A release run leaves the kit's extra DRC rules out; they ran to the end alone on L1 with no marker (below). The figures below come from L1, built by the stage scripts of commit 47590db and the derivative's patch of commit 5d0a754, which later commits leave unchanged.

| Target | Specification | Release 1.2 (flow run L1) | Run |
|---|---|---|---|
| Forward latency | exactly 3 cycles | 3 to 3 | sign-off record run S1, bench |
| PSS report latency | 80 cycles or less | 41 | S1, workload |
| Hypotheses per window | exactly 6 | 6 | S1, workload |
| Decode time per SSB | 30,000 cycles | 13,780 | S1, workload |
| Cells | about 67,000 planned (sign-off limit 134,000) | 96,489 synthesized; 251,995 with fillers in the layout | S1 |
| Outline | 4,850,000 um2 or less, aspect 1.8 to 2.2, 62% at the start | 3,080.64 x 1,546.02 um, 4,762,700 um2, 1.99, 61.9% | S1, floorplan check |
| Macro area | 895,000 to 900,000 um2 | 898,977 um2 (eight SRAMs) | S1 goals |
| Setup, slow corner, late derate 1.113 | 0 or better | +0.342 ns (func) | S1; S3 the same |
| Hold, every corner and mode | 0 or better | +0.054 ns (fast corner) | S1; S3 the same |
| Clock insertion and skew | 3.0 ns, 0.6 ns | 2.179 ns; skew 0.367 ns (slow), 0.265 ns (typical), 0.212 ns (fast) | clock check, L1 |
| Clock slew | 0.4 ns at every pin, corner and mode; 150 ps at registers, typical corner (sign-off) | 0.244 ns (slow corner); 123.1 ps at registers | clock check, L1; S1 |
| Clock trunks | Metal4 and Metal5 at double width | 3,352 trunk nets on the rule | trunk check, L1 |
| Grid current density | 80% of the LEF limits at 125 C | VDD 23.1%, VSS 22.3% of the derated limit (Metal1) | current check on S1's IR analysis |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no wide line within 5 um of another | TopMetal2 check, L1 |
| Static IR drop | 3% per rail | 0.062% (VDD), 0.055% (VSS) | S1 |
| DRC and LVS | clean | LVS clean; the kit's DRC deck (590 rules) clean; with the extra rules (862 rules) no marker, in 3,791 s alone | S1, S3; `--only drc` on L1 (R10) |
| Power | reported | 89.96 mW on the workload, typical corner | S1 |
| Coverage | 90% of lines and branches | 99.57% of lines, 99.12% of branches | S1 |
| Mutants | 85% of all, 70% of control | 30 of 30, control 20 of 20; none survives | S1 |
| Scan chains | 16, within 10%, one lockup latch into clk_core | 16, 1,172 to 1,173 flops, scan shift through all | floorplan check and scan shift, L1 |
| Cross-clock hold, fast corner | 0.10 ns, the clock-pin allowance | 0.154 ns core to cfg, 0.153 ns cfg to core | cross-clock hold check, L1 |
| Equivalence | routed netlist equal to the derivative's RTL | equal (eqcheck) | equivalence check, L1 |
| Bench run time | 40 s for all runs | 33.1 s | S1 |

## Release 1.3: the fast grade

![Release 1.3: the fast grade's flow run A6 by unit](runs/images/fast_a6_units.png)

`ssbv_fast` is built with `make LEVEL=ssbv_fast` from the released sources, the `eco1` patch, the bench patch `derivative/fast_bench.patch` and the RTL patch `derivative/fast.patch`, with its constraints in `constraints/fast` (SSB verifier specification, Release 1.3 fast grade). It is release 1.1's function and ID (0x55B7_0209) at `clk_core` 6.510 ns and `clk_cfg` 13.020 ns. The registers that the faster clock needs were chosen from a timing run of release 1.1's routed layout X21 at the new periods (2,619 endpoints under 0.3 ns, worst -0.625 ns), and each unit keeps its throughput. The picture is flow run A6 by unit, on release 1.0's plan at the fast grade's own outline, with release 1.0's pins in release 1.0's order (run record R11). **Sign-off record run T2 on A6 gives SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), and its figures are in `runs/signoff.csv`. **Its release run T3 gives SIGNOFF PASS with `--release`:** `make -j 2 fast-signoff SIGNOFF_FLAGS="-j 8"` in a clean clone of commit 193cb45 with an empty home folder rebuilt A6 byte for byte, passed every own check of the fast grade with its bad inputs, built the hand-off set and passed its port check, gave SIGNOFF PASS in the release run (30 passed, record 22 of 22 against T2's figures; frozen, rebuilt, levels and faults not applicable) and passed the grid current check on its IR analysis, in 137 minutes (run record R11). Commit a7a1a9a then adds the bench test `evm_square` for a mutant; its bench, mutant check and `.ci/run` passed, but no whole run has been made with it. The figures below come from A6, built by the stage scripts and patches of commit f49d335 from the RTL frozen at commit 966e29f, and from T2, which ran the configuration of commit f49d335.

| Target | Specification | Release 1.3 (flow run A6) | Run |
|---|---|---|---|
| Forward latency | exactly 3 cycles | 3 to 3 | T2, bench |
| PSS report latency | 80 cycles or less | 50 (43 in release 1.1) | T2, workload |
| Hypotheses per window | 18 or more | 18; 833 of 833 windows searched at 16 cycles a sample | T2, workload; bench run 10 |
| Decode time per SSB | 30,000 cycles | 13,806 (13,780 in release 1.1) | T2, workload |
| Cells | 160,000 synthesized at most (review finding F1; sign-off limit 206,000) | 152,628 synthesized, 26,833 registers; release 1.1's RTL at 6.51 ns gave 151,033 | T2; trial (R11) |
| Outline | 7,000,000 um2 or less, aspect 1.8 to 2.2, 62% at the start | 3,694.08 x 1,852.20 um, 6,842,175 um2, 1.99, 61.9% | floorplan check, A6; T2 |
| Pins | release 1.0's edges and order | every signal pin on its edge in release 1.0's order | pin-order check, A6 |
| Setup, slow corner, late derate 1.113, 6.510 ns | 0 or better | +0.113 ns (func), +17.215 ns (shift) | T2 |
| Hold, every corner and mode | 0 or better | +0.042 ns (fast corner) | T2 |
| Bank reads (review finding F4) | each bank's clock ahead of its read register, less the derate on unshared branches | lead +0.175 to +0.208 ns, read slack +0.221 to +0.355 ns in all nine lanes | bank-read check, A6 |
| Clock insertion and skew | 3.0 ns, 0.6 ns | 2.309 ns; skew 0.398 ns (slow), 0.327 ns (typical), 0.356 ns (fast) | clock check, A6 |
| Clock slew | 0.4 ns at every pin, corner and mode; 150 ps at registers, typical corner (sign-off) | 0.354 ns (slow corner); 114.7 ps at registers | clock check, A6; T2 |
| Clock trunks | Metal4 and Metal5 at double width | 3,695 trunk nets on the rule | trunk check, A6 |
| Grid current density | 80% of the LEF limits at 125 C | VDD 33.2%, VSS 58.3% of the derated limit (Metal1) | current check on T2's IR analysis |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no wide line within 5 um of another | TopMetal2 check, A6 |
| Static IR drop | 3% per rail | 0.077% (VDD), 0.115% (VSS) | T2 |
| DRC and LVS | clean | the kit's DRC deck (590 rules, without the extra rules) and LVS clean | T2 |
| Power | reported | 192.1 mW on the workload at 153.6 MHz, typical corner (157.5 mW for release 1.1 at 130 MHz) | T2 |
| Coverage | 90% of lines and branches | 99.65% of lines, 99.23% of branches | T2 |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), control 19 of 20 (95%) in T2; 28 of 30 and 19 of 20 with `evm_square` (commit a7a1a9a), survivors 11, 26 and 104 | T2; `--only lock,design,bench,mutants` |
| Scan chains | 16, within 10%, one lockup latch into clk_core | 16, 1,677 to 1,678 flops, scan shift through all | floorplan check and scan shift, A6 |
| Cross-clock hold, fast corner | 0.10 ns, the clock-pin allowance | 0.170 ns core to cfg, 0.123 ns cfg to core | cross-clock hold check, A6 |
| Equivalence | routed netlist equal to the fast grade's RTL | the sign-off's check and the own check in two jobs pass | T2; equivalence check, A6 (R11) |
| Bench run time | 40 s for all runs | 79.4 s of simulation for the 12 runs, on a shared machine | T2 |

## What is closed and what is open

Closed for release 1.1: the kit's extra DRC rules ran to the end on X21, alone, with no marker (`signoff run signoff/ssbv_eco1.toml --only drc`, 8,034 s, 862 rules; the front-end group of the extra rules ran longest, 125 minutes; run record R9); SIGNOFF PASS in the release runs of both `ssbv` and `ssbv_eco1` from a clean clone (`make signoff`, above); the patch of RTL, model and testbench (three new bench tests in the 12 bench runs, mutants 28 of 30 and 20 of 20 with the alarm's mutants caught); the ECO stage from the released database with its plan, register by register, and a layout with no released cell moved; the clock connection of the new registers (clock skew, clock slew and the trunk rule within their limits on X21, and the sign-off's register clock slew under 150 ps); equivalence of the ECO netlist with the patched RTL, and the simulation check of every register against the patched synthesis; the floorplan and scan check, scan shift through all 16 chains, the routed-layout check of both modes, clocks at every corner and mode, trunks, TopMetal2, the cross-clock hold check with its bad input, the four-state run and the grid current (all on X21); the hand-off set of release 1.1 with its port check and the comparison with release 1.0's (Integrating the SSB verifier, Release 1.1); review findings E1 to E5, each with its run (Design review).

Open for release 1.1:

- 1,042 released registers see the clock more than 0.05 ns later on X21 than on F12 at the slow corner, by up to 0.15 ns, below the clock nets that took new sinks; the new `clk_cfg` leaves hang on the few branch nets of that tree with room, one of them 894 um from its flops. Every limit holds with it (R9).
- The ECO's goals were set from the plan after the first three ECO layouts had been seen, not before the first (R9).
- 3,051 registers whose cones are over 150 cells were judged unchanged by random simulation and not by a proof in the plan; the equivalence check of the ECO netlist with the patched RTL, which passed on X12 to X21, covers them.
- The bench takes 46.1 s for its 12 runs (run E1) and 49 s in E7, over the 40 s guideline; three of its runs now hold two tests each. Saturation of the alarm count at 255 is not run (about 11 million cycles), a record in the exact cycle of an EVM_LIMIT write's response is not aimed at, and the alarm tests never start from a random state (test plan).
- The grid current check cannot tell an ECO run's two DEF inputs apart by their role; given them the other way round it passes (Post-layout checks).
- Kept from release 1.0: mutants 9 and 25 survive; the refinement-840 decode failure of an earlier build has no known cause (R6); the silence runs cannot tell the energy floor from the strict limit, and no run decodes with zero reference power; three clock gates drive up to 37.7 fF, over the plan's 30 fF.

The ECO plan's cone proofs now run with the equivalence checker (`tools/cone_proof.py`) in place of an open tool; on release 1.1's cones it proves 5,141 and leaves the same 4 unproven, and the plan is byte for byte as released (`eco_plan.tcl` a17081e4).

Closed for release 1.2: the derivative's sources with one source for the lane count (the define, read by synthesis, the bench, equivalence, the four-state run and the scan shift); releases 1.0 and 1.1 unchanged by it (their synthesized netlists, the block's floorplan and placement byte for byte as before); the step rule and snapshot step field (review finding D2); the bench at LANES = 3, 12 runs in 33 s, with its step checks seen to fail on faulty copies of the RTL; coverage and mutants with no survivor; the floorplan for the derivative with the ring as two rows of two, taking its figures from the level (D4), with a self-test of the outline bound, ring fit and macro count; flow run L1 with every own check of release 1.1 passing (floorplan and scan, routed layout in both modes, clocks at every corner and mode, trunks, TopMetal2, grid current on S1, scan shift, four-state, equivalence, cross-hold at 0.10 ns with its bad inputs, D5); the hand-off set with its port check; the kit's DRC deck with its extra rules to the end on L1, alone, with no marker (3,791 s; the front-end group of the extra rules ran longest, 58 minutes; R10); sign-off record run S1 (28 checks passed, every check but DRC, figures in `runs/signoff.csv`); SIGNOFF PASS in the release runs of all three designs from a clean clone (`make signoff`, runs 7, E8 and S3, above); review findings D1 to D5, each with its run (Design review).

Open for release 1.2:

- The step follows records, not peaks: a sweep that closes between a peak and its record moves the search on although the cell was found, and no run checks that case on its own (testbench description, Known misses). At LANES = 3 no lane is idle while the search runs, and a lane's clock gate cannot be seen from the ports.
- The kit's density rules, run once on L1 alone after the release (`signoff run signoff/ssbv_lanes3_density.toml --only drc`, 3,781 s; R10), fail: the GDS holds no fill, and Activ (32.8%), Metal1 to Metal5 (10.9 to 29.6%) and TopMetal1 and TopMetal2 (9.7%, 19.2%) are under the kit's global minimum densities, and Metal2 to Metal5 under 25% in 17 to 21 of the 21 windows of 800 x 800 um. No layer is over its maximum. Chip assembly fills the die (Integrating the SSB verifier, Fill and density); a fill step on the GDS, with extraction and timing again, is the proposed fix for a later layout. Releases 1.0 and 1.1 were not measured. The same run found no marker of the deck and its extra rules.

Closed for release 1.3: the measurements before any RTL change (the timing run of X21 at 6.51 ns by unit pair, and the synthesis trial at 151,033 cells against the budget of 160,000; review findings F1 and F2); the bench patch, written before the RTL changes, with its self-test failing on a lane that loses a cycle a window (F3); the RTL patch on a copy of release 1.1's RTL (F6), with a change for every unit pair of the X21 run and the exceptions listed with their reasons in the specification; the fast grade's bench on that RTL (12 runs, PSS 50 cycles, decode 13,806 cycles, 833 of 833 windows searched at 16 cycles a sample; F7); the floorplan of release 1.0 on the fast grade's own outline with its self-test, and release 1.0's pins in release 1.0's order with a check that fails on two swapped pins; flow run A6 with every bank's clock ahead of its read register and all nine bank reads in the run record (F4), and the skew at 0.398 ns; the floorplan and scan check, the routed-layout check of both modes, clocks at every corner and mode, trunks, TopMetal2, the cross-clock hold check at 0.10 ns, the bank-read check, the pin-order check, the scan shift, the four-state run, equivalence of the routed netlist with the RTL, the grid current on T2's IR analysis and the hand-off set with its port check, each with its bad inputs; sign-off record run T2 on A6 with SIGNOFF PASS and its figures recorded, and release run T3 from a clean clone with SIGNOFF PASS; `.ci/run` in clean clones of commits cc55574 and a7a1a9a with an empty home folder, passing in 29 minutes 38 seconds and 27 minutes 39 seconds with the fast grade's flow, bench and checks, and rebuilding F12, X21, L1 and A6 byte for byte (R11, CI); review findings F1 to F4, F6 and F7 each with its run (Design review).

Open for release 1.3:

- The clean-clone `make signoff` of all four designs has not run, and the release runs of `ssbv`, `ssbv_eco1` and `ssbv_lanes3` have not run since this record's changes to the stage scripts. Their DEF and netlists rebuild byte for byte in clean clones (R11, CI), and they were signed off in release 1.2's run. The fast grade's release run T3 ran at commit 193cb45, before `evm_square`.
- Mutants 11, 26 and 104 survive on the fast grade's RTL. None of them changes a port: 11 and 26 are release 1.0's survivors 9 and 25 at their places in the fast grade's lanes, and 104 reloads a record register only while it is not read (test plan, Mutants on the fast grade). Survivor 2 of T2 is caught by `evm_square`, which commit a7a1a9a adds to run 2 after T2 (28 of 30 and 19 of 20 on the same draw); it rests on two decodes picked against that fault.
- The twelve bench runs take 79.4 s of simulation in T2 and 84.7 s with `evm_square`, on a machine shared with other jobs, against the plan's 40 s (65 s in T1).
- The locked die bound is still the requirements' 7,000,000 um2; at the RTL freeze it should become the frozen die at 62% plus 0.5%, 6,876,386 um2 (review finding F5), which only the locked limits can carry.
- The kit's extra DRC rules and its density rules have not run on A6 (each about two hours alone at this size, and the extra rules took the machine to 44 GB beside a record run).
- Two whole sign-off runs of the large layouts side by side took the machine to 47.95 GB, and the kernel stopped one of them (R11, Memory). `make signoff` therefore runs the fast grade's release alone after the other three, which makes the release of all four longer than the four hours planned; with T2's 126 minutes after release 1.2's 195, it is about five and a half hours.
- The test plan's known weakness of the trigger queue's replay bounds how much a later change may add to each SSB's decode (about 23 cycles; test plan, Known misses and weaknesses).

Closed for the mends (run record R12): the five mends in the block's RTL and in the `eco1`, derivative and fast grade patches; a test for each inside the design file's twelve runs (the EVM cases at four PSS phases alone and loaded, without noise and at 1% and 3%, `zero_sums`, `realign`, the fast grade's `stop_count` and the PBCH read-register probe of `make bench-probes`), each seen to fail on the RTL before the mends, and all twelve runs of every design passing after them; `evm_square` moved to two SSBs whose EVM quotient stands on 63 and 64 squared, with the catch of the low multiplier bit confirmed on a faulty copy; the documents' new arithmetic, accuracy, cycle counts and register notes, and the interface and register notes' open cases; new layouts that keep each release's die and pins, with the pin-order check on every level; flow runs F13, L2 and A8 with every own check passing with its bad inputs; SIGNOFF PASS in record runs 9 (F13), E11 (X22), S4 (L2) and T4 (A8), with the grid current check on each run's IR analysis, and in the release runs 11 of the block, E12 of the ECO, S6 of the derivative and T5 of the fast grade from a clean clone; `.ci/run` in clean clones of commits 2d1d6c2 and 578b9fa with an empty home folder, rebuilding F13, X22, L2 and A8 byte for byte; the layout stages' stamps, which now hold the level's settings from the environment (`THREADS`, `RELEASED_DIE`, `PIN_ORDER`, `CTS_NO_INVERTERS`, `CTS_BUFFER_DISTANCE`, `BANK_CLOCK_LEAD`, `ROUTE_SETUP_MARGIN`) beside their inputs' checksums, so that a changed or inherited setting redoes the stage (commit 578b9fa); case `faint_estimate` for the channel estimate's `top_bit` fault, which S4's and run 9's mutant checks had let survive, failing on each faulty copy and caught by the sign-off's mutant check in run S5; the fast grade's port buffers at their pins, after A7's views had missed the hand-off port check by 36 ps on `scan_in[0]` (A7's scan-in buffers stood up to 942 um inside the die); the hand-off sets of F13, L2, X22 and A8 with their port checks passing (largest difference 0.0185 ns, A8's 0.0029 ns).

Open for the mends:

- Each mended design has passed a whole sign-off run, a record run: **run 9 on F13 gave SIGNOFF PASS** (29 passed, 185 minutes, commit 10971e9; setup +0.322 ns, hold +0.048 ns, 162.0 mW, decode 11,062 cycles, mutants 27 of 30 and control 20 of 20, the kit's extra DRC rules clean), **run E11 on X22 gave SIGNOFF PASS** (30 passed, 260 minutes alone at `-j 4`, commit 2d1d6c2; setup +0.237 ns, hold +0.030 ns, 162.7 mW, mutants 28 of 30 and control 20 of 20, the kit's extra DRC rules clean) and **run S4 on L2 gave SIGNOFF PASS** (29 passed, 169 minutes, commit 001ca4e; setup +0.418 ns, hold +0.054 ns, 93.93 mW, mutants 29 of 30 and control 20 of 20) and **run T4 on A8 gave SIGNOFF PASS** (29 passed, 105 minutes alone at `-j 8`, commit 87b00a2; setup +0.234 ns, hold +0.038 ns, 199.4 mW, decode 9,361 cycles, mutants 28 of 30 and control 19 of 20 with the known survivors 11, 26 and 104; the fast grade's configuration leaves the extra DRC rules out). Their figures are in `runs/signoff.csv`. The fast grade's release run T5 (`make -j 2 fast-signoff SIGNOFF_FLAGS="-j 8"`, 115 minutes alone) gave SIGNOFF PASS with its figures T4's to the last digit, and its own checks, hand-off port check and grid current check passed, in a clean clone of commit 578b9fa made by `.ci/run` with an empty home folder and brought to commit 3514ea2 (run record R12). In the same clone the derivative's release run S6 (`make -j 2 derivative-signoff SIGNOFF_FLAGS="-j 8"`, 78 minutes alone) then gave SIGNOFF PASS with S4's figures, mutants 30 of 30 and control 20 of 20, and its own checks, hand-off port check and grid current check passed. In the same clone, brought to commit 903d1e3, `make -j 2 release-block SIGNOFF_FLAGS="-j 8"` (201 minutes alone, memory peak 36.8 GB) gave SIGNOFF PASS in the block's release run 11 (29 passed, 92 minutes, run 9's figures, mutants 28 of 30 and control 20 of 20) and the ECO's release run E12 (30 passed, 107 minutes, E11's figures, mutants 28 of 30 and control 20 of 20), with every own check of F13 and X22, both hand-off port checks (0.0185 ns) and both grid current checks passing, and no layout stage redone (run record R12). The whole `make signoff` of all four in one run has not run. Two earlier record runs of the ECO (E9 beside run 9, E10 alone at `-j 8`) were stopped by the kernel when the machine's memory ran out; E11 at `-j 4` peaked at 45.0 GB of 47 GB with three groups of extra DRC rules beside its 22.2 GB sign-off process (run record R12). The record and release runs of the large layouts must run one at a time, the derivative's at most beside one of them, and the ECO's whole run with its extra rules needs `-j 4`. With the kit's extra DRC rules, which every non-release whole run of the block and the derivative applies, a whole run of the block takes three hours.
- The channel estimate's `top_bit` fault (survivor 14 of S4, survivor 16 of run 9: bit 1 of the second input of one multiplexer of bits 8 to 15 inverted) is caught by the new case `faint_estimate` in run `halfframe`, which both record runs predate. The sign-off's function checks with the case (`--only lock,design,bench,mutants`) caught it on both draws: all 30 of S4's on the derivative (run S5), and 28 of 30 of run 9's on the block (run 10, survivors 9 and 25 left). Bits 1 to 5 of that chain are reached by no case, since no SSB below -66 dBFS decodes reliably, and the faults at bits 8 to 15 rest on two decodes (test plan, Known misses and weaknesses). Run 9's survivors 9 and 25 are release 1.0's (test plan, Survivors).
- The ID registers do not change with the mends, so software cannot tell a mended design from the release before it.
- The twelve runs take about 78 s of CPU time for release 1.1's design file on a shared machine, 66 s in run S4's bench check and 92 s in run 9's beside another whole run, against 40 s; `faint_estimate` adds 145,864 cycles to `halfframe` (the derivative's twelve runs took 53 s in S5's bench check). `tb/run_probes.sh` adds a build and the twelve runs again (7 minutes for the block, 14 for the fast grade).
- `realign` meets each fate of the aligning peak once, on one stream, with sweeps shorter than a real SWEEP_PERIOD, and the EVM bounds rest on 144 SSBs of the decode model (test plan).
- A build folder made by `make ci` before the fix of commit d0b71a1 may hold derivative layouts with the block's clock tree settings; since commit 578b9fa the layout stages' stamps hold the settings, so such a folder rebuilds them.
- The kit's extra DRC rules ran clean on F13 (run 9), X22 (E11) and L2 (S4) and have not run on A8; the density rules have run on none of the new layouts.

## Building and testing

The test command is `make ci`, which `.ci/run` calls with three targets at a time. It runs the sign-off command's function checks (bench, mutants), the testbench's checks inside the block (`make bench-probes`, `tb/run_probes.sh`), the flow from synthesis to GDS, the early sign-off on the placed layout, the floorplan and scan check, the routed-layout check of both modes, the post-layout checks of clocks, trunks and TopMetal2 with their bad inputs, the pin-order check against the released pins, equivalence of the routed netlist, the scan shift through every chain of the routed netlist, the four-state simulation, and the hand-off set with its port-timing check and bad inputs. It then runs the ECO: the bench of the patched design, the ECO stage, and the ECO layout's own checks (`make eco-checks`), the test of the ECO plan's cone proof, the derivative's bench, flow to GDS and own checks (`make derivative-ci`), and the fast grade's (`make fast-ci`). `make gds` rebuilds the routed layout from a clean checkout in about ten minutes on 8 threads, on the released die with the released pins (`flow/ssbv.mk`), and repeats it byte for byte at the same thread count (L2 was built twice with the same DEF, run record R12). `.ci/run` passed in a clean clone of commit a7a1a9a with an empty home folder in 27 minutes 39 seconds on this machine, beside a whole sign-off run, with every ECO, derivative and fast grade check passing, and before that in a clone of commit cc55574 in 29 minutes 38 seconds; the clones' DEF and netlists of F12, X21, L1 and A6 were byte for byte those of the working copy (R11, CI). After the mends it passed in a clean clone of commit 8aa5458 in 23 minutes 43 seconds, where L2 and A8 came out different from the working copy's because the derivative's and fast grade's make inherited the block's clock tree settings; `derivative.mk` now drops them, and with that the clone rebuilt both byte for byte (run record R12). Since that fix `.ci/run` passed in a clean clone of commit 2d1d6c2 with an empty home folder in 26 minutes 5 seconds, beside a whole sign-off run in a memory group of 16 GiB, and in a clean clone of commit 578b9fa, whose layout stamps hold the level's settings, in 24 minutes 37 seconds alone in the same memory group, and in a clean clone of commit 08f284f in 24 minutes 21 seconds alone (after a first try that stopped on a full disk); each clone's F13, X22, L2 and A8 were byte for byte the working copy's (run record R12).

`make eco` applies `eco/eco1/eco1.patch` to a copy in `build/ssbv_eco1/src`, synthesizes it, plans the change and runs the ECO stage on `build/ssbv/6_final.odb` into `build/ssbv_eco1` (about ten minutes on 8 threads after `make gds`, and byte for byte the same each time). `make eco-checks` runs the project's checks on the ECO layout, `make eco-handoff` builds release 1.1's hand-off set in `build/handoff_eco1`, and `make eco-handoff-compare` compares it with release 1.0's.

`make -j 4 signoff SIGNOFF_FLAGS="-j 6"` is the release of all four designs. Two streams run side by side first. One rebuilds the block's layout, starts its whole sign-off with the release bars once the layout is built, and beside it runs every check of `make ci` that judges the layout, builds the ECO, runs its checks and compares the two releases' hand-off sets; then the grid current check on the block's IR analysis, the whole sign-off of `ssbv_eco1` with the release bars, and its grid current check. The other runs the derivative's release run with its own checks and grid current check (`make derivative-signoff`). Once both have ended, the fast grade's release run, own checks, hand-off set and grid current check run alone (`make fast-signoff`), because two whole runs of the large layouts side by side took the machine's 48 GB (R11, Memory). This form has not run in full; release 1.2's three designs were signed off with `make -j 2 signoff SIGNOFF_FLAGS="-j 10"`. A release run compares its figures with `runs/signoff.csv`, which `make record` (for `ssbv`), `make eco-record` (for `ssbv_eco1`), `make derivative-record` (for `ssbv_lanes3`) and `make fast-record` (for `ssbv_fast`) write in a run of their own after a change that moves them. `make handoff` gathers release 1.0's hand-off set in `build/handoff` with its manifest (Integrating the SSB verifier). `build/` may be a link to a cache folder.

`make LEVEL=ssbv_fast <target>` does the same for the fast grade in `build/ssbv_fast`, with its constraints from `constraints/fast`. `make fast-ci` runs its bench, the bench's self-test (`fast-bench-selftest`), flow to GDS and own checks, the bank-read and pin-order checks among them, and `make ci` includes it; `make fast-record` writes its figures to `runs/signoff.csv`; `make fast-signoff` runs its release run, own checks, hand-off checks and grid current check. `make LEVEL=ssbv_fast x21-paths` times release 1.1's routed layout at the fast grade's clocks. `signoff/ssbv_fast_extra.toml` is the fast grade's configuration with the kit's extra DRC rules, for a run with `--only drc`.

`make LEVEL=ssbv_lanes3 <target>` runs any flow stage, check or sign-off target on the derivative in `build/ssbv_lanes3`: it first writes the derivative's sources to `build/ssbv_lanes3/src` and its design file, and make refuses a lane count given on its command line. `make derivative-ci` runs its bench, flow to GDS and own checks, which `make ci` now includes; `make derivative-record` writes its figures to `runs/signoff.csv`; `make derivative-signoff` runs its release run, own checks, hand-off checks and grid current check, which `make signoff` runs after the ECO's. `signoff/ssbv_lanes3_density.toml` is the derivative's configuration with the kit's density rules added, for a run with `--only drc`; no make target and no release run uses it (R10).

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, the GDS merge and the TopMetal2 check, `patch`, Verilator, Python 3 with NumPy for the stimulus generator, and the IHP SG13G2 PDK in `$PDK_ROOT`. The project's SDC files source the sign-off command's `sdc.tcl` for `at_mean_arrival`; the hand-off set's resolved SDC files need nothing outside the set.

## Documents

- `doc/specification.rst`: the plan, with clocking, units, budgets, size, RTL freeze, floorplan, clock tree, power grid, constraints, scan, the release 1.1 ECO, the release 1.2 derivative and the release 1.3 fast grade
- `doc/interface.rst`: ports, registers, record formats, resets and where requests meet
- `doc/integration.rst`: what chip assembly needs: clocks, resets, port budgets, scan, supplies, layers, views, releases 1.1, 1.2 and 1.3 and known weaknesses
- `doc/units.rst`, `doc/search.rst`, `doc/decode_fft.rst`, `doc/decode_pbch.rst`, `doc/registers_detail.rst`: the units
- `doc/design_review.rst`: the review findings, their tests and the runs that cover them
- `doc/model.rst`, `doc/testbench.rst`: the stimulus, the reference model and the test plan
- `doc/layout_checks.rst`: the project's own post-layout checks
- `runs/runs.rst`: the flow runs and their records, with run record R9 for the release 1.1 ECO, R10 for the derivative and R11 for the fast grade; `runs/signoff.csv`: the sign-off figures that the record check holds, for `ssbv`, `ssbv_eco1`, `ssbv_lanes3` and `ssbv_fast`
