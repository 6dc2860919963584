#!/bin/bash
# LANES = 3 build of the testbench and its hypothesis-step run, outside the sign-off bench.
# Usage: tb/run_lanes3.sh [build directory]
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/ssbv/bench_lanes3}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

mkdir -p "$out"
# The sign-off's X options: with the default --x-assign, one such build decoded the short
# case wrongly while the sign-off's build did not (see the test plan, known weaknesses).
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-assign unique --x-initial unique -DSSBV_TB_LANES3 --top-module ssbv_tb -Mdir "$out/obj" \
  -j 14 --output-split-cfuncs 1000 --output-groups 12 -MAKEFLAGS OPT_FAST=-O1 \
  "$lib/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$lib/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$lib/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/sg13g2_slgcp_1.sv \
  $rtl model/ssbv_model_pkg.sv tb/ssbv_tb_axil_master.sv tb/ssbv_tb_protocol.sv tb/ssbv_tb.sv \
  > "$out/build.log" 2>&1 || { grep %Error "$out/build.log" | head -20; exit 1; }

"$out/obj/Vssbv_tb" +test=lanes3 +seed=12 +period_ns=7.692 | tee "$out/run.log"
grep -q "^BENCH PASS$" "$out/run.log"
