# ssbv: 5G NR SSB quality verifier

`ssbv` is the SSB quality verifier of a radio-unit monitor ASIC. It watches the radio unit's own SSB sweep through the observation receiver: samples enter on the west edge at 7.68 Msps and leave unchanged for the uplink framer three cycles later, nine correlator lanes search every 128-sample window for the PSS at three N_ID2 and six frequency bins, and a decode chain (FFT, SSS, PBCH with a polar SC decoder) sends one 64-bit record per SSB with beam index, cell ID, timing, frequency offset, EVM and CRC. Software reads per-sweep statistics over AXI4-Lite. The block is hardened flat in IHP SG13G2 at 130 MHz to a long-life grade (125 C, 6% aging derate on top of 5% OCV).

![Placed layout](doc/layout.png)

**Status: not signed off.** The figures below come from commit ee40424 unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Forward latency | exactly 3 cycles | 3 to 3 | testbench, all runs |
| PSS report latency | 80 cycles or less | 43 | testbench workload |
| Hypotheses per window | 18 or more | 18 | testbench workload (statistics registers) |
| Decode time per SSB | 30,000 cycles | 13,781 | testbench workload |
| Cells | about 103,000 (limit 206,000 x 1.5) | 147,492 (125,307 without buffers) | synthesis P1 |
| SRAM macros | 14, 1.2 mm2 | 14, 1.196 mm2 | placement P1 |
| Outline | 7 mm2 or less, about 2:1 | 6.51 mm2, 2.00 | placement P1 |
| Starting utilization | 62% | 61.9% | placement P1 |
| Setup at 1.08 V, 125 C, derated | WNS 0 or better | +0.307 ns placed | placement P1 |
| Scan chains | 16, within 10% | 16, 324 to 1,566 flops | placement P1, open |

## What is closed and what is open

Closed at this commit: the full RTL at LANES = 9, its testbench on the sign-off command (lock, design and bench pass), placement at 7.692 ns with positive slack, the early sign-off of the constraints on the placed layout, the floorplan and scan check, the four-state simulation, the scan shift simulation and equivalence of the placed netlist with the RTL.

Open: the clock tree, routing and finishing stages and the whole sign-off run; mutants and coverage; the scan chain balance (the register side has 324 flops, see signoff/pending); the own post-layout checks (clock slew, trunk layers, current density, TopMetal2 spacing). Every open item with its figure is in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function checks, the flow through placement, the early sign-off, the floorplan check and equivalence. `make place` rebuilds the placed layout from a clean checkout in about a minute. `build/` may be a link to a cache folder.

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3 with NumPy for the stimulus generator, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the plan, with clocking, units, budgets, size and floorplan
- `doc/interface.rst`: ports, registers, record formats, resets and where requests meet
- `doc/units.rst`, `doc/search.rst`, `doc/decode_fft.rst`, `doc/decode_pbch.rst`, `doc/registers_detail.rst`: the units
- `doc/design_review.rst`: the review findings and their tests
- `doc/model.rst`: the stimulus and the reference model
- `runs/runs.rst`: the runs and their records
