#!/bin/bash
# Fast grade's bench against a lane that loses a cycle a window: its 16-cycle test must fail.
# Usage: derivative/fast_bench_selftest.sh [build directory]
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD
out=$(realpath -m "${1:-build/ssbv_fast/bench_selftest}")
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
command -v verilator > /dev/null || { echo "selftest: verilator not found"; exit 1; }

# Two trees: release 1.1 with the bench patch, and the same with the lane fault
for tree in clean slip; do
  rm -rf "$out/$tree"
  mkdir -p "$out/$tree"
  cp -r design.json rtl model tb tests "$out/$tree/"
  patch -p1 -s -d "$out/$tree" < eco/eco1/eco1.patch
  patch -p1 -s -d "$out/$tree" < derivative/fast_bench.patch
done
patch -p1 -s -d "$out/slip" < derivative/fast_lane_slip.patch

# The run that holds min_spacing, with the first clock's period last, as the sign-off runs it
run=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
runs = [p for p in design["bench"]["plusargs"] if "min_spacing" in p]
if len(runs) != 1:
    sys.exit("selftest: %d runs hold min_spacing" % len(runs))
print(runs[0], "+period_ns=%g" % design["clocks"][0]["period_ns"])
' "$out/clean/design.json")
read -r -a plusargs <<< "$run"
echo "selftest: run $run"

# The sign-off's build options, with the kit's SRAM models and the clock gate model
for tree in clean slip; do
  cd "$out/$tree"
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-assign unique --x-initial unique --top-module ssbv_tb -Mdir obj \
    -j 4 --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS OPT_FAST=-O1 \
    "$lib/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$lib/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$lib/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/sg13g2_slgcp_1.sv \
    $rtl model/ssbv_model_pkg.sv tb/ssbv_tb_axil_master.sv tb/ssbv_tb_protocol.sv tb/ssbv_tb.sv \
    > build.log 2>&1 || { echo "selftest: $tree build failed"; grep %Error build.log | head -20; exit 1; }

  # A failing run ends on $fatal, so its exit status is not the verdict
  obj/Vssbv_tb +verilator+seed+1 "${plusargs[@]}" > run.log 2>&1 || true
  echo "selftest: $tree: $(grep -h '^BENCH' run.log || echo 'no BENCH line')"
  cd "$root"
done

grep -q '^BENCH PASS$' "$out/clean/run.log" || { echo "selftest: FAIL, the run does not pass without the fault"; exit 1; }
if grep -q '^BENCH FAIL' "$out/clean/run.log"; then
  echo "selftest: FAIL, the run does not pass without the fault"
  exit 1
fi
grep -Eq '^BENCH FAIL [0-9]+ errors in test ([a-z0-9_]+,)*min_spacing(,[a-z0-9_]+)*, first:' "$out/slip/run.log" ||
  { echo "selftest: FAIL, min_spacing did not fail on the lane fault"; exit 1; }
grep -h 'ERROR' "$out/slip/run.log" | head -5 || true
echo "selftest: PASS"
