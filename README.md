# ssbv: 5G NR SSB quality verifier

`ssbv` is the SSB quality verifier of a radio-unit monitor ASIC. It watches the radio unit's own SSB sweep through the observation receiver: samples enter on the west edge at 7.68 Msps and leave unchanged for the uplink framer three cycles later, nine correlator lanes search every 128-sample window for the PSS at three N_ID2 and six frequency bins, and a decode chain (FFT, SSS, PBCH with a polar SC decoder) sends one 64-bit record per SSB with beam index, cell ID, timing, frequency offset, EVM and CRC. Software reads per-sweep statistics over AXI4-Lite. The block is hardened flat in IHP SG13G2 at 130 MHz to a long-life grade (125 C, 6% aging derate on top of 5% OCV).

![Routed layout](doc/layout.png)

**Status: SIGNOFF PASS.** The whole sign-off run 3 on commit 458c926, with the routed layout of flow run 6 (layout scripts of commit 42da657), passed all 30 checks that apply: bench, coverage, mutants, gate-level simulation on both netlists, equivalence, RTL comparison, crossings, structure, slack at every corner in both modes, clocks, electrical, placement, routing, antennas, DRC, LVS, power grid, IR drop, power and the run record. Two targets that the sign-off does not judge stay open and listed in `signoff/pending`: the scan chain balance and one global-route gcell. Figures below are from whole sign-off run 2 or 3 on that layout unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Forward latency | exactly 3 cycles | 3 to 3 | whole sign-off run 2, bench |
| PSS report latency | 80 cycles or less | 43 | whole sign-off run 2, workload |
| Hypotheses per window | 18 or more | 18 | whole sign-off run 2, workload |
| Decode time per SSB | 30,000 cycles | 13,780 | whole sign-off run 2, workload |
| Cells | about 103,000 planned (sign-off limit 206,000) | 147,492 synthesized, 180,525 placed with tree, repair and tie cells | whole sign-off run 2 |
| Outline | 7 mm2 or less, about 2:1, 62% at the start | 3,602 x 1,807 um, 6.51 mm2, 1.99, 61.9% after the scan swap | whole sign-off run 2, floorplan check |
| Setup, slow corner with OCV and aging | 0 or better | +0.172 ns | whole sign-off run 2 |
| Hold, every corner and mode | 0 or better | +0.054 ns (fast corner) | whole sign-off run 2 |
| Data slew | 1.0 ns | 0.752 ns worst, 0 over | whole sign-off run 2 |
| Clock insertion and skew | 3.0 ns, 0.6 ns over both trees and macros | 2.550 ns, 0.448 ns | clock check, flow run 6 |
| Clock slew | 0.4 ns at every pin, corner and mode; built to 0.2 ns | 0.234 ns worst, slow corner; 34 tree pins over 0.2 ns; registers 133 ps at typical (sign-off limit 150) | clock check, flow run 6; whole sign-off run 2 |
| Clock trunks | Metal4 and Metal5 at double width | 3,613 trunk nets pass | trunk check, flow run 6 |
| Grid current density | 80% of the LEF limits at 125 C | 62.7% of the derated limit at most (VDD Metal1), with a 0.1 input toggle rate | current check, flow run 6 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | closest 10 um | TopMetal2 check, flow run 6 |
| Static IR drop | 3% per rail | 0.081% VDD, 0.068% VSS | whole sign-off run 2 |
| Global route | no overflow | 1 track over in one gcell, open | flow run 6 |
| DRC and LVS | clean | clean (the kit's extra rules not run) | whole sign-off run 2 |
| Power | reported | 150.4 mW on the workload, typical corner | whole sign-off run 2 |
| Coverage | 90% of lines and branches | 99.2%, 98.6% | whole sign-off run 3 |
| Mutants | 85% of all, 70% of control | 86.7% (26 of 30), control 100% | whole sign-off run 3 |
| Scan chains | 16, each in one domain, within 10% | 16, 324 to 1,561 flops, open | floorplan check, flow run 6 |

## What is closed and what is open

Closed: the full RTL at LANES = 9, frozen at commit 490797c (the specification's RTL freeze section gives the measured areas and the outline); its testbench with bench, coverage, mutants (26 of 30 and 20 of 20, each survivor explained in the test plan) and gate-level simulation on the synthesized and the routed netlists; equivalence of the synthesized and the routed netlists with the RTL; a routed GDS with no router violation, antenna fault, DRC or LVS error; the power grid and IR drop; setup and hold at the slow, typical and fast corners in both modes with the grade's derates; slew, capacitance and fanout; the clock trees; crossings and structure; and the project's own checks: the routed-layout check of both modes, the post-layout checks of clocks, trunks, grid current and TopMetal2 spacing with their bad inputs, the scan shift through all 16 chains of the routed netlist, the four-state simulation and the floorplan check.

Open:

- Scan chain balance: the register side has 324 flops and every chain stays in one clock domain, so its chain is a fifth of the others' length. A scan-mode clock mux for the register side would close it, but the frozen RTL has none. Listed in `signoff/pending` as a floorplan item.
- Global route: one gcell at the north-east corner of the last bank is one track over its adjusted capacity, which the detailed router routes without violation. Listed in `signoff/pending`.
- The kit's extra DRC rules and the density check are left to a release run, since they run on one core for over an hour at this size.
- The grid current check uses a uniform input toggle rate, not the workload's activity.
- The testbench's twelve runs took 40.0 s together in whole sign-off run 3 on a busy machine (30.2 s in a bench-only run), at the sign-off's limit for them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function checks (bench, mutants), the flow from synthesis to GDS, the early sign-off on the placed layout, the floorplan and scan check, the routed-layout check of both modes, the post-layout checks and their bad inputs, equivalence of the routed netlist, the scan shift simulation through every chain of the routed netlist, the four-state simulation and the hand-off views. `make gds` rebuilds the routed layout from a clean checkout in about six minutes on 8 threads, `make handoff` gathers GDS, netlist, SPEF, DEF, LEF, Liberty at three corners and the SDC files in `build/handoff/`, and `make signoff` runs the routed-layout and post-layout checks and then the whole sign-off, which takes about an hour. `build/` may be a link to a cache folder. On commit 3fbd212, `.ci/run` in a clean clone passed in 17 minutes on 8 threads and built a final DEF identical byte for byte to the one signed off.

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, the GDS merge and the TopMetal2 check, Verilator, Python 3 with NumPy for the stimulus generator, and the IHP SG13G2 PDK in `$PDK_ROOT`. The SDC files source the sign-off command's `sdc.tcl` for `at_mean_arrival`, so a parent design that reads them needs it too.

## Documents

- `doc/specification.rst`: the plan, with clocking, units, budgets, size, RTL freeze, floorplan, clock tree, power grid, constraints and scan
- `doc/interface.rst`: ports, registers, record formats, resets and where requests meet
- `doc/units.rst`, `doc/search.rst`, `doc/decode_fft.rst`, `doc/decode_pbch.rst`, `doc/registers_detail.rst`: the units
- `doc/design_review.rst`: the review findings, their tests and the runs that cover them
- `doc/model.rst`, `doc/testbench.rst`: the stimulus, the reference model and the test plan
- `doc/layout_checks.rst`: the project's own post-layout checks
- `runs/runs.rst`: the runs and their records; `runs/signoff.csv`: the sign-off figures that the record check holds
