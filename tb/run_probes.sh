#!/bin/bash
# Testbench build with SSBV_TB_PROBES, whose checks reach inside the block, and every run
# of the design file on it. Outside the sign-off bench, which may not reach inside.
# Usage: tb/run_probes.sh [build directory]
set -euo pipefail
cd "$(dirname "$0")/.."
out=$(realpath -m "${1:-build/bench_probes}")
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
command -v verilator > /dev/null || { echo "probes: verilator not found"; exit 1; }
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
defines=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join("-D%s=%s" % item for item in (design.get("defines") or {}).items()))')
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

mkdir -p "$out"
# C++ at -O0 rather than the sign-off's -O1, because it builds in about a minute instead
# of 15 and the runs stay within a few minutes each
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines \
  --x-assign unique --x-initial unique -DSSBV_TB_PROBES --top-module ssbv_tb -Mdir "$out/obj" \
  -j 4 --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS OPT_FAST=-O0 \
  "$lib/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$lib/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$lib/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/sg13g2_slgcp_1.sv \
  $rtl model/ssbv_model_pkg.sv tb/ssbv_tb_axil_master.sv tb/ssbv_tb_protocol.sv tb/ssbv_tb.sv \
  > "$out/build.log" 2>&1 || { echo "probes: build failed"; grep %Error "$out/build.log" | head -20; exit 1; }

# Every run as the sign-off runs it, with the first clock's period last
failed=0
number=0
while read -r run; do
  number=$((number + 1))
  read -r -a plusargs <<< "$run"
  "$out/obj/Vssbv_tb" "${plusargs[@]}" "+period_ns=$period" > "$out/run$number.log" 2>&1 || true
  verdict=$(grep -h '^BENCH' "$out/run$number.log" | tail -1 || true)
  echo "probes: run $number ($run): ${verdict:-no BENCH line}"
  [ "$verdict" = "BENCH PASS" ] || failed=1
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "$failed" = 0 ] && echo "probes: PASS" || { echo "probes: FAIL"; exit 1; }
