# ssbv: 5G NR SSB quality verifier

`ssbv` is the SSB quality verifier of a radio-unit monitor ASIC. It watches the radio unit's own SSB sweep through the observation receiver: samples enter on the west edge at 7.68 Msps and leave unchanged for the uplink framer three cycles later, nine correlator lanes search every 128-sample window for the PSS at three N_ID2 and six frequency bins, and a decode chain (FFT, SSS, PBCH with a polar SC decoder) sends one 64-bit record per SSB with beam index, cell ID, timing, frequency offset, EVM and CRC. Software reads per-sweep statistics over AXI4-Lite. The block is hardened flat in IHP SG13G2 at 130 MHz to a long-life grade (125 C, 6% aging derate on top of 5% OCV).

![Placed layout](doc/layout.png)

**Status: not signed off.** The whole sign-off run on the routed layout of commit 3c77b7b ended SIGNOFF FAIL with 24 checks passed and six failed (mutants, structure, crossings, slack, electrical, record), each listed in `signoff/pending`. Figures below are from that run unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Forward latency | exactly 3 cycles | 3 to 3 | sign-off bench |
| PSS report latency | 80 cycles or less | 43 | sign-off bench, workload |
| Hypotheses per window | 18 or more | 18 | sign-off bench, workload |
| Decode time per SSB | 30,000 cycles | 13,780 | sign-off bench, workload |
| Cells | about 103,000 (limit 206,000 x 1.5) | 147,490 | sign-off size |
| Outline | 7 mm2 or less, about 2:1 | 6.51 mm2, 1.99 | sign-off placement |
| Setup, slow corner with OCV and aging | 0 or better | +0.057 ns | sign-off slack |
| Hold, every corner and mode | 0 or better | -0.156 ns at the fast corner, open | sign-off slack |
| Data slew | 1.0 ns | 2.45 ns on 311 scan enable pins, open | sign-off electrical |
| Clock tree | insertion 3.0 ns, skew 0.6 ns | 2.38 ns, 0.39 ns (flow report) | route stage |
| Static IR drop | 3% per rail | passed | sign-off ir |
| DRC and LVS | clean | passed (extra rules not run) | sign-off drc, lvs |
| Coverage | 90% lines and branches | passed | sign-off coverage |
| Mutants | 85% | 60%, open | sign-off mutants |
| Scan chains | 16, within 10% | 16, 324 to 1,566 flops, open | placement P1 |

## What is closed and what is open

Closed: the full RTL at LANES = 9 and its testbench (bench, coverage, gate-level simulation, equivalence and the RTL comparison pass), a routed layout with no router violation or antenna fault, DRC, LVS, power grid and IR drop, setup at every corner, clock tree targets, and the constraints checks.

Open, each in `signoff/pending` with its figure: mutants (60%), hold at the fast corner and at the reset ports in shift mode, slew on the scan enable tree after routing, two constant AXI4-Lite response bits and one unread strobe bit not yet listed, the shift-mode reset crossing entries, the run record, and the scan chain balance. The project's own post-layout checks (clock slew at every pin, trunk layers and current density, TopMetal2 spacing) are not written yet, so those targets are unchecked.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function checks with mutants, the flow through detailed routing, the early sign-off, the floorplan check and equivalence of the placed netlist. `make place` rebuilds the placed layout from a clean checkout in about a minute. `build/` may be a link to a cache folder.

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3 with NumPy for the stimulus generator, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the plan, with clocking, units, budgets, size and floorplan
- `doc/interface.rst`: ports, registers, record formats, resets and where requests meet
- `doc/units.rst`, `doc/search.rst`, `doc/decode_fft.rst`, `doc/decode_pbch.rst`, `doc/registers_detail.rst`: the units
- `doc/design_review.rst`: the review findings and their tests
- `doc/model.rst`: the stimulus and the reference model
- `runs/runs.rst`: the runs and their records
