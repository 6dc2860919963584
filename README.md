# ssbv: 5G NR SSB quality verifier

`ssbv` is the SSB quality verifier of a radio-unit monitor ASIC. It watches the radio unit's own SSB sweep through the observation receiver: samples enter on the west edge at 7.68 Msps and leave unchanged for the uplink framer three cycles later, nine correlator lanes search every 128-sample window for the PSS at three N_ID2 and six frequency bins, and a decode chain (FFT, SSS, PBCH with a polar SC decoder) sends one 64-bit record per SSB with beam index, cell ID, timing, frequency offset, EVM and CRC. Software reads per-sweep statistics over AXI4-Lite. The block is hardened flat in IHP SG13G2 at 130 MHz to a long-life grade (125 C, a 6% aging derate stacked on 5% OCV).

![Final layout by unit](doc/layout.png)

The picture is flow run F12 at 0.5 pixel per um: SRAMs in grey, pins in white, and standard cells coloured by unit: lanes (`g_lane`) green, lane-row registers (`g_row`) yellow, FFT orange, PBCH decoding lime, peak tracker pink, window pale green, report brown, register file lavender, HB1 purple, HB2 cyan, capture ring blue, ingress magenta, east output register teal, and top-level tree and repair buffers red. The black strip east of the north bank row's last bank is the placement blockage that keeps its corner routable (run record R7).

**Release 1.0, commit 71ba79c: SIGNOFF PASS.** `make signoff` in a clean clone of that commit, with an empty home folder, rebuilt the layout from synthesis (a final DEF identical to flow run F12's), passed every project check of the layout, and then the whole sign-off with the release bars, whole sign-off run 5, passed all 30 checks that apply: bench, coverage, mutants, gate-level simulation on both netlists, equivalence, RTL comparison, crossings, structure, slack at the slow, typical and fast corners in both modes, clocks, electrical, constraints, placement, macros, routing, antennas, DRC, LVS, power grid, IR drop, power, goals and the run record. The grid current check on that run's IR analysis passed last. Nothing is listed in `signoff/pending`. Figures below are from whole sign-off run 5 unless the last column names another run (run record R8). The kit's extra DRC rules, which a release run leaves out at this size, did not run to the end on this layout; that is the release's open item.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Forward latency | exactly 3 cycles | 3 to 3 | whole sign-off run 5, bench |
| PSS report latency | 80 cycles or less | 43 | whole sign-off run 5, workload |
| Hypotheses per window | 18 or more | 18 | whole sign-off run 5, workload |
| Decode time per SSB | 30,000 cycles | 13,780 | whole sign-off run 5, workload |
| Cells | about 103,000 planned (sign-off limit 206,000) | 147,818 synthesized, 178,263 placed with tree, repair and tie cells | whole sign-off run 5 |
| Outline | 6,540,000 um2 or less (RTL-freeze outline and 0.5%), aspect 1.8 to 2.2, 62% at the start | 3,603.84 x 1,806.84 um, 6,511,562 um2, 1.99; 61.9% after the scan swap | whole sign-off run 5; floorplan check, flow run F12 |
| Setup, slow corner, late derate 1.113 (OCV and aging stacked) | 0 or better | +0.491 ns (func), +16.572 ns (shift) | whole sign-off run 5 |
| Hold, every corner and mode | 0 or better | +0.045 ns (fast corner) | whole sign-off run 5 |
| Clock insertion and skew | 3.0 ns, 0.6 ns over both trees and macros | 2.319 ns, 0.479 ns (slow corner) | clock check, flow run F12 |
| Clock slew | 0.4 ns at every pin, corner and mode; built to 0.2 ns | 0.266 ns worst at the slow corner; registers 147 ps at typical (sign-off limit 150) | clock check, flow run F12; whole sign-off run 5 |
| Clock trunks | Metal4 and Metal5 at double width | 4,232 trunk nets pass | trunk check, flow run F12 |
| Grid current density | 80% of the LEF limits at 125 C | 27.9% of the derated limit at most (VSS Metal1), at the workload's 156.8 mW | current check on the IR analysis of whole sign-off run 5 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | no wide line within 5 um of another | TopMetal2 check, flow run F12 |
| Static IR drop | 3% per rail | 0.077% (0.93 mV) | whole sign-off run 5 |
| Global route | no overflow | no gcell over | flow run F12 |
| DRC and LVS | clean | 0 DRC markers, LVS clean; the kit's extra rules not run to the end (open) | whole sign-off run 5 |
| Power | reported | 156.8 mW on the workload, typical corner | whole sign-off run 5 |
| Coverage | 90% of lines and branches | 99.6%, 99.2% | whole sign-off run 5 |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30), control 100% | whole sign-off run 5 |
| Scan chains | 16, within 10%, one lockup latch into clk_core | 16, 1,488 to 1,489 flops | floorplan check and scan shift, flow run F12 |
| Bench run time | 40 s for all runs | 27.6 s | whole sign-off run 5 |

## What is closed and what is open

Closed: the full RTL at LANES = 9, frozen at commit 490797c with two changes since, each with its reason (the energy floor of review finding C3, and no 512x64 access between a read and its capture, run record R6); its testbench with bench, coverage, mutants (28 of 30 and 20 of 20) and gate-level simulation on the synthesized and the routed netlists; equivalence of both netlists with the RTL; a routed GDS with no router violation, antenna fault, DRC or LVS error; the power grid, IR drop and grid current density at the workload; setup and hold at every corner in both modes with the stacked aging derate; slew, capacitance and fanout; the clock trees; crossings and structure; 16 scan chains within 10% with one lockup latch; a global route without overflow; the hand-off set with its manifest, views and port-timing check; and the project's own checks with their bad inputs: floorplan and scan, routed-layout check of both modes, clocks, trunks, grid current, TopMetal2 spacing, scan shift through every chain of the routed netlist and the four-state run. The review findings, C1 to C3 included, each have their run (Design review).

Open:

- The kit's extra DRC rules have not run to the end on the released layout. On flow run F6 five of their six tiles and the front-end and back-end decks found nothing, and the sixth had not ended after two hours. On F12 the run was stopped twice to leave the machine's memory to the whole sign-off runs. The committed configuration now asks for them in every whole run that is not a release (run record R8). The density check has not run.
- The testbench's twelve runs took 27.6 s in the release run, but up to 42 s in scratch measurements with eight extra busy loops on the machine, against the aim of 30 s on a busy machine.
- Mutants 9 (lane 8's word pipeline one step early) and 25 (lane 6's clock gate held open while stopped) survive, since neither changes a port (test plan, Mutants).
- The refinement-840 decode failure of an earlier build did not come back in any build, and its cause is unknown (R6).
- The silence runs cannot tell the energy floor from the strict limit, and no run decodes with zero reference power (test plan).
- Three clock gates drive up to 37.7 fF, over the plan's 30 fF for a gate of drive 1; every clock slew limit is met.
- `make ci` was not run on the release commit itself. `.ci/run` in a clean clone of commit 1c3e928 (the release and its records), with an empty home folder, passed in 18 minutes; a first attempt stopped at the hand-off copy when the disk was full.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function checks (bench, mutants), the flow from synthesis to GDS, the early sign-off on the placed layout, the floorplan and scan check, the routed-layout check of both modes, the post-layout checks of clocks, trunks and TopMetal2 with their bad inputs, equivalence of the routed netlist, the scan shift through every chain of the routed netlist, the four-state simulation, and the hand-off set with its port-timing check and bad inputs. `make gds` rebuilds the routed layout from a clean checkout in about five minutes on 8 threads, and repeats it byte for byte at the same thread count.

`make signoff` is the release: from a clean checkout it rebuilds the layout, runs every check of `make ci` that judges the layout, then the whole sign-off with the release bars (about an hour and a quarter), and last the grid current check and its bad inputs on that run's IR analysis. The release run compares its figures with `runs/signoff.csv`, which `make record` writes in a whole run of its own after a change that moves them. `make handoff` gathers the hand-off set for chip assembly in `build/handoff` with its manifest (Integrating the SSB verifier). `LANES=3 make place` builds the smaller variant in `build/ssbv_lanes3`. `build/` may be a link to a cache folder.

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, the GDS merge and the TopMetal2 check, Verilator, Python 3 with NumPy for the stimulus generator, and the IHP SG13G2 PDK in `$PDK_ROOT`. The project's SDC files source the sign-off command's `sdc.tcl` for `at_mean_arrival`; the hand-off set's resolved SDC files need nothing outside the set.

## Documents

- `doc/specification.rst`: the plan, with clocking, units, budgets, size, RTL freeze, floorplan, clock tree, power grid, constraints and scan
- `doc/interface.rst`: ports, registers, record formats, resets and where requests meet
- `doc/integration.rst`: what chip assembly needs: clocks, resets, port budgets, scan, supplies, layers, views and known weaknesses
- `doc/units.rst`, `doc/search.rst`, `doc/decode_fft.rst`, `doc/decode_pbch.rst`, `doc/registers_detail.rst`: the units
- `doc/design_review.rst`: the review findings, their tests and the runs that cover them
- `doc/model.rst`, `doc/testbench.rst`: the stimulus, the reference model and the test plan
- `doc/layout_checks.rst`: the project's own post-layout checks
- `runs/runs.rst`: the flow runs and their records; `runs/signoff.csv`: the sign-off figures that the record check holds
