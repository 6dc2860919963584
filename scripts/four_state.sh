#!/usr/bin/env bash
# Four-state simulation after reset, of the RTL or a netlist: scripts/four_state.sh [NETLIST]
set -uo pipefail

fail() {
    echo "four-state: FAIL: $*" >&2
    exit 1
}

design_key() {
    python3 -c 'import json, os, sys; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))[sys.argv[1]] or []))' "$1" | grep .
}

sim_run=${SIM_RUN:-tools/sim.sh}
build=${BUILD:-build/ssbv}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
bench=tb/ssbv_xprop_tb.sv

[[ -f ${DESIGN_JSON:-design.json} ]] || fail "${DESIGN_JSON:-design.json} not found; run from the repository root"
[[ -f $bench ]] || fail "$bench not found"
[[ -x $sim_run ]] || fail "simulator command $sim_run not found"

# Design files
netlist=${1:-}
if [[ -n $netlist ]]; then
    [[ -s $netlist ]] || fail "netlist $netlist not found or empty"
    work=$build/checks/four_state_netlist
    design=("$netlist")
    includes=()
else
    work=$build/checks/four_state_rtl
    mapfile -t design < <(design_key files)
    mapfile -t includes < <(design_key inc)
    (( ${#design[@]} > 0 )) || fail "design.json lists no RTL files"
fi
mapfile -t macros < <(design_key macros)
mapfile -t defines < <(python3 -c 'import json, os; print("\n".join(f"{k}={v}" for k, v in (json.load(open(os.environ.get("DESIGN_JSON", "design.json"))).get("defines") or {}).items()))' | grep .)

# File list
# The SRAM models are read in their functional form. Kit cells are needed in
# the RTL as well, since the clock gates are instantiated there.
mkdir -p "$work"
list=$work/files.f
{
    echo "+define+FUNCTIONAL"
    for define in "${defines[@]}"; do
        echo "+define+$define"
    done
    for folder in "${includes[@]}"; do
        echo "+incdir+$folder"
    done
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for macro in "${macros[@]}"; do
        echo "$srams/$macro.v"
    done
    printf '%s\n' "${design[@]}"
    echo "$bench"
} > "$list"
while read -r file; do
    [[ $file == +* || -f $file ]] || fail "missing input $file"
done < "$list"

# Run
log=$work/sim.log
start=$SECONDS
"$sim_run" ssbv_xprop_tb "$list" > "$log" 2>&1
status=$?
elapsed=$(( SECONDS - start ))
grep -E "^XPROP" "$log"

# Verdict
grep -q "XPROP FAIL" "$log" && fail "unknown control outputs or lost samples, see $log"
(( status == 0 )) || fail "simulator exit $status after ${elapsed}s, see $log"
grep -q "^XPROP PASS" "$log" || fail "no verdict in $log"
echo "four-state: PASS in ${elapsed}s (${netlist:-RTL})"
