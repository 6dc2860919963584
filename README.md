# ssbv: 5G NR SSB quality verifier

`ssbv` is the SSB quality verifier of a radio-unit monitor ASIC. It watches the radio unit's own SSB sweep through the observation receiver: samples enter on the west edge at 7.68 Msps and leave unchanged for the uplink framer three cycles later, nine correlator lanes search every 128-sample window for the PSS at three N_ID2 and six frequency bins, and a decode chain (FFT, SSS, PBCH with a polar SC decoder) sends one 64-bit record per SSB with beam index, cell ID, timing, frequency offset, EVM and CRC. Software reads per-sweep statistics over AXI4-Lite. The block is hardened flat in IHP SG13G2 at 130 MHz to a long-life grade (125 C, a 6% aging derate stacked on 5% OCV).

![Release 1.1: the released layout with the ECO's cells marked](runs/images/eco1_cells.png)

Release 1.1 adds a beam-quality alarm to release 1.0 (ID revision 0x02): EVM_LIMIT, an EVM_ALARM interrupt at each sweep close with alarms, SNAP_ALARMS and each beam's worst EVM code (Interface of the SSB verifier, Registers). It was made as a functional ECO on release 1.0's layout, flow run F12, and the picture is ECO layout X18, at 0.5 pixel per um: released cells in dark grey, SRAMs in grey, pins in white, the cells of the patched cones and new registers yellow and the cells that repair added for them orange (run record R9). Release 1.0's unit picture is `doc/layout.png`.

**Release 1.1 is not signed off.** The ECO layout X17, from commit 3d1a1fe's scripts, passed 22 checks of a whole sign-off run with the release bars (run E3: LVS, power, equivalence, electrical, slack, frozen, coverage among them) and failed `clocks`: 116 register clock pins over the sign-off's 150 ps at the typical corner. X17's scan shift was also broken on two chains. ECO layout X18, from commit 2c942c8's scripts, fixes the scan enables and every scan chain shifts, but its new clock leaves sit high in the tree: the project's clock check fails on skew (1.104 ns at the slow corner, against 0.6 ns) and slew (0.461 ns on 9 pins, against 0.4 ns), and the trunk check on 5 new clock nets without the trunk rule. No whole sign-off ran on X18, and `make signoff` did not run in a clean clone. Every other own check of X18 passes (run record R9). Release 1.0 (commit 71ba79c) stays signed off.

| Target | Specification | Release 1.1 (ECO layout X18 unless the run says X17) | Run |
|---|---|---|---|
| Forward latency | exactly 3 cycles | 3 to 3 | sign-off record run E1, bench |
| PSS report latency | 80 cycles or less | 43 | sign-off record run E1, workload |
| Hypotheses per window | 18 or more | 18 | sign-off record run E1, workload |
| Decode time per SSB | 30,000 cycles | 13,780 | sign-off record run E1, workload |
| Cells | about 103,000 planned (sign-off limit 206,000) | 147,933 synthesized (patched RTL); the released layout's 368,279 cells with fillers, 2,274 added by the ECO stage and 389 removed | ECO stage, X18 |
| Outline | 6,540,000 um2 or less, aspect 1.8 to 2.2, 62% at the start | release 1.0's: 3,603.84 x 1,806.84 um, 6,511,562 um2, 1.99 | sign-off record run E1 (outline frozen) |
| Setup, slow corner, late derate 1.113 | 0 or better | +0.464 ns (func), +16.415 ns (shift) | sign-off run E5 (X18, --only) |
| Hold, every corner and mode | 0 or better | +0.033 ns (fast corner) | sign-off run E5 (X18, --only) |
| Clock insertion and skew | 3.0 ns, 0.6 ns | 2.578 ns; skew 1.104 ns (slow), 0.691 ns (typical): missed | clock check, X18 |
| Clock slew | 0.4 ns at every pin, corner and mode | 0.461 ns at 9 pins of new gated flops, slow corner: missed | clock check, X18 |
| Clock trunks | Metal4 and Metal5 at double width | 5 of 4,236 trunk nets miss (4 new clock nets without the trunk rule, one released trunk with 0.91 um of narrow Metal5): missed | trunk check, X18 |
| Grid current density | 80% of the LEF limits at 125 C | not run on the ECO layout (no IR analysis of it) | |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no wide line within 5 um of another | TopMetal2 check, X18 |
| Static IR drop | 3% per rail | not run on the ECO layout; the grid is release 1.0's (0.077%, run 5) | |
| DRC and LVS | clean | LVS clean on X17; no router violation on X18; the kit's DRC not run on an ECO layout | whole sign-off run E3 (X17); ECO stage, X18 |
| Power | reported | 157.8 mW on the workload, typical corner (X14) | sign-off record run E1 |
| Coverage | 90% of lines and branches | coverage check passed (3 of 3 items) on the patched RTL | whole sign-off run E3 |
| Mutants | 85% of all, 70% of control | 28 of 30, control 20 of 20, survivors 9 and 25 (a mutants-only run of the patched bench; E3 stopped before its mutants) | testbench run, R9 |
| Scan chains | 16, within 10%, one lockup latch into clk_core | 16, 1,497 to 1,500 flops, scan shift through all | floorplan check and scan shift, X18 |
| Cross-clock hold, fast corner | 0.10 ns, the clock-pin allowance | 0.103 ns core to cfg, 0.185 ns cfg to core | cross-clock hold check, X18 |
| Bench run time | 40 s for all runs | 46.1 s (missed) | sign-off record run E1 |

The ECO's own targets, in `signoff/ssbv_eco1.toml`, stand as follows on X18 (sign-off check `frozen` and goals, run E5). The maxima come from the plan of the patched synthesis; they were set after the first three ECO layouts had been seen, not before the first as the plan asks (R9).

| ECO target | Bound | X18 |
|---|---|---|
| Released cells moved | 0 | 0 |
| Cells added | 2,780 at most | 2,274 |
| Cells removed | 788 at most | 389 |
| Nets rerouted | 7,491 at most | 5,510 |
| Pins, pin order, outline, placement of released cells | unchanged | unchanged |

Release 1.0 is commit 71ba79c, signed off (SIGNOFF PASS) in whole sign-off run 5 on flow run F12, in a clean clone with an empty home folder (run record R8). The ECO changed none of the release's RTL, testbench or flow stage inputs, so `make gds` rebuilds F12 as it did in run 5; that rebuild was not repeated in this work.

## What is closed and what is open

Closed for release 1.1: the patch of RTL, model and testbench (three new bench tests in the 12 bench runs, mutants 28 of 30 and 20 of 20 with the alarm's mutants caught); the ECO stage from the released database with its plan, register by register, and a layout with no released cell moved; equivalence of the ECO netlist with the patched RTL, and the simulation check of every register against the patched synthesis; the floorplan and scan check, scan shift through all 16 chains, the routed-layout check of both modes, TopMetal2, the cross-clock hold check with its bad input, the four-state run (all on X18; the clock and trunk checks are open, below); the hand-off set of release 1.1 with its port check and the comparison with release 1.0's (Integrating the SSB verifier, Release 1.1); review findings E1 to E5, each with its run (Design review).

Open:

- Release 1.1 is not signed off. The clock connection of the ECO misses three limits on X18: skew over both trees 1.104 ns at the slow corner and 0.691 ns at the typical one (plan 0.6 ns), slew 0.461 ns at 9 clock pins of new gated flops (grade 0.4 ns), and 5 trunk nets off the trunk rule (4 new clock nets that drive a gate, and 0.91 um of narrow Metal5 on one rerouted released trunk). The new leaf buffers sit on branch nets up to four levels above the released leaves, so their registers are clocked up to 0.6 ns early, and each new gate of drive 1 drives four or eight flops without a buffer. The fix that the figures point to: a chain of buffers under each new leaf as deep as the released leaves, a buffer after each new gate, and the trunk rule on new nets that drive a gate or buffer (run record R9). These items stand in `signoff/pending`.
- No whole sign-off ran on X18. On X17, whole sign-off run E3 passed 22 checks (LVS, power, equivalence, electrical, slack, frozen, coverage among them) and failed `clocks` (116 register clock pins over 150 ps at the typical corner); IR drop, DRC, the RTL comparison, gate-level simulation, mutants, goals and the record were not reached. On X18, sign-off run E5 (`--only clocks,electrical,slack,frozen,goals,routing,antenna,placement,size`) passed slack, electrical, frozen, routing, placement, antenna and size, and failed `clocks` (104 register clock pins over 150 ps at the typical corner, worst 299 ps); its goals of the ECO held and the others had no figures in a partial run. `make signoff` has not run in a clean clone for release 1.1, nor `make ci` on this commit. `runs/signoff.csv` holds the ECO's figures of X14 (run E1) with the slack of X17 (run E4).
- The kit's extra DRC rules have not run to the end on any layout, and were not started on an ECO layout: the sign-off runs of the ECO needed the machine's memory, and the rules alone take over two hours (R8, R9). The density check has not run. The grid current and IR drop were not analyzed on an ECO layout.
- The ECO's goals were set from the plan after the first three ECO layouts had been seen, not before the first (R9).
- 3,051 registers whose cones are over 150 cells were judged unchanged by random simulation and not by a proof in the plan; the equivalence check of the ECO netlist with the patched RTL, which passed on X12 to X18, covers them.
- The bench takes 46.1 s for its 12 runs (run E1), over the 40 s guideline; three of its runs now hold two tests each. Saturation of the alarm count at 255 is not run (about 11 million cycles), a record in the exact cycle of an EVM_LIMIT write's response is not aimed at, and the alarm tests never start from a random state (test plan).
- Kept from release 1.0: mutants 9 and 25 survive; the refinement-840 decode failure of an earlier build has no known cause (R6); the silence runs cannot tell the energy floor from the strict limit, and no run decodes with zero reference power; three clock gates drive up to 37.7 fF, over the plan's 30 fF.

## Building and testing

The test command is `make ci`, which `.ci/run` calls with three targets at a time. It runs the sign-off command's function checks (bench, mutants), the flow from synthesis to GDS, the early sign-off on the placed layout, the floorplan and scan check, the routed-layout check of both modes, the post-layout checks of clocks, trunks and TopMetal2 with their bad inputs, equivalence of the routed netlist, the scan shift through every chain of the routed netlist, the four-state simulation, and the hand-off set with its port-timing check and bad inputs. It then runs the ECO: the bench of the patched design, the ECO stage, and the ECO layout's own checks (`make eco-checks`). `make gds` rebuilds the routed layout from a clean checkout in about five minutes on 8 threads, and repeats it byte for byte at the same thread count.

`make eco` applies `eco/eco1/eco1.patch` to a copy in `build/ssbv_eco1/src`, synthesizes it, plans the change and runs the ECO stage on `build/ssbv/6_final.odb` into `build/ssbv_eco1` (about ten minutes on 8 threads after `make gds`). `make eco-checks` runs the project's checks on the ECO layout, `make eco-handoff` builds release 1.1's hand-off set in `build/handoff_eco1`, and `make eco-handoff-compare` compares it with release 1.0's.

`make signoff` is the release: from a clean checkout it rebuilds the layout and the ECO, runs every check of `make ci` that judges the two layouts and the release-to-release comparison, then the whole sign-off of `ssbv` with the release bars (about an hour and a quarter) and the grid current check on its IR analysis, and last the whole sign-off of `ssbv_eco1` with the release bars and its grid current check. A release run compares its figures with `runs/signoff.csv`, which `make record` (for `ssbv`) and `make eco-record` (for `ssbv_eco1`) write in a run of their own after a change that moves them. `make handoff` gathers release 1.0's hand-off set in `build/handoff` with its manifest (Integrating the SSB verifier). `LANES=3 make place` builds the smaller variant in `build/ssbv_lanes3`. `build/` may be a link to a cache folder.

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, the GDS merge and the TopMetal2 check, Yosys for the ECO plan's cone proofs, `patch`, Verilator, Python 3 with NumPy for the stimulus generator, and the IHP SG13G2 PDK in `$PDK_ROOT`. The project's SDC files source the sign-off command's `sdc.tcl` for `at_mean_arrival`; the hand-off set's resolved SDC files need nothing outside the set.

## Documents

- `doc/specification.rst`: the plan, with clocking, units, budgets, size, RTL freeze, floorplan, clock tree, power grid, constraints and scan
- `doc/interface.rst`: ports, registers, record formats, resets and where requests meet
- `doc/integration.rst`: what chip assembly needs: clocks, resets, port budgets, scan, supplies, layers, views and known weaknesses
- `doc/units.rst`, `doc/search.rst`, `doc/decode_fft.rst`, `doc/decode_pbch.rst`, `doc/registers_detail.rst`: the units
- `doc/design_review.rst`: the review findings, their tests and the runs that cover them
- `doc/model.rst`, `doc/testbench.rst`: the stimulus, the reference model and the test plan
- `doc/layout_checks.rst`: the project's own post-layout checks
- `runs/runs.rst`: the flow runs and their records, with run record R9 for the release 1.1 ECO; `runs/signoff.csv`: the sign-off figures that the record check holds, for `ssbv` and `ssbv_eco1`
