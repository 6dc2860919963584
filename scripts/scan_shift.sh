#!/usr/bin/env bash
# Scan shift simulation through every chain: scripts/scan_shift.sh [LAYOUT.odb | NETLIST.v]
set -uo pipefail

fail() {
    echo "scan-shift: FAIL: $*" >&2
    exit 1
}

design_key() {
    python3 -c 'import json, os, sys; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))[sys.argv[1]] or []))' "$1" | grep .
}

build=${BUILD:-build/ssbv}
layout=${1:-$build/4_place.odb}
stitch_log=${SCAN_REPORT:-$build/logs/place.log}
sim_run=${SIM_RUN:-tools/sim.sh}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
bench=tb/ssbv_scan_tb.sv
chains=16

[[ -f ${DESIGN_JSON:-design.json} ]] || fail "${DESIGN_JSON:-design.json} not found; run from the repository root"
[[ -f $bench ]] || fail "$bench not found"
[[ -s $layout ]] || fail "layout $layout not found"
[[ -s $stitch_log ]] || fail "stitching report $stitch_log not found"
[[ -x $sim_run ]] || fail "simulator command $sim_run not found"

# Chain lengths
# Stitching prints one line per chain ("scan: chain 3 on clk_core, 1491 flops").
mapfile -t lengths < <(sed -n 's/^scan: chain \([0-9]*\) on [a-z_ ]*, \([0-9]*\) flops$/\1 \2/p' "$stitch_log" | sort -n)
(( ${#lengths[@]} == chains )) || fail "$stitch_log reports ${#lengths[@]} chains, not $chains"
plusargs=()
for index in $(seq 0 $(( chains - 1 ))); do
    read -r chain length <<< "${lengths[$index]}"
    (( chain == index )) || fail "chain $index missing from $stitch_log"
    plusargs+=("+length$chain=$length")
done

# Netlist of the layout
# A database is written out as Verilog by the layout tool (PNR_RUN, as the
# flow's make include sets it).
work=$build/checks/scan_shift
mkdir -p "$work"
if [[ $layout == *.v ]]; then
    netlist=$layout
else
    [[ -n ${PNR_RUN:-} ]] || fail "PNR_RUN is not set, so $layout cannot be read"
    netlist=$work/$(basename "${layout%.*}").v
    rm -f "$netlist"
    SCAN_LAYOUT=$layout SCAN_NETLIST=$netlist $PNR_RUN scripts/scan_shift.tcl > "$work/netlist.log" 2>&1 \
        || fail "netlist not written, see $work/netlist.log"
fi
[[ -s $netlist ]] || fail "netlist $netlist empty"

# Every scan flop of the netlist has to be on a chain
stitched=0
for entry in "${lengths[@]}"; do
    stitched=$(( stitched + ${entry#* } ))
done
scan_flops=$(grep -c -E '^\s*sg13g2_sdfrbpq?_[0-9]+\s' "$netlist")
(( scan_flops == stitched )) || fail "$scan_flops scan flops in $netlist, $stitched on the chains"

# File list
mapfile -t macros < <(design_key macros)
mapfile -t defines < <(python3 -c 'import json, os; print("\n".join(f"{k}={v}" for k, v in (json.load(open(os.environ.get("DESIGN_JSON", "design.json"))).get("defines") or {}).items()))' | grep .)
list=$work/files.f
{
    echo "+define+FUNCTIONAL"
    for define in "${defines[@]}"; do
        echo "+define+$define"
    done
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for macro in "${macros[@]}"; do
        echo "$srams/$macro.v"
    done
    echo "$netlist"
    echo "$bench"
} > "$list"
while read -r file; do
    [[ $file == +* || -f $file ]] || fail "missing input $file"
done < "$list"

# Run
log=$work/sim.log
start=$SECONDS
"$sim_run" ssbv_scan_tb "$list" "${plusargs[@]}" > "$log" 2>&1
status=$?
elapsed=$(( SECONDS - start ))
grep -E "^SCAN" "$log"

# Verdict
grep -q "SCAN FAIL" "$log" && fail "chains broken, see $log"
(( status == 0 )) || fail "simulator exit $status after ${elapsed}s, see $log"
grep -q "^SCAN PASS" "$log" || fail "no verdict in $log"
echo "scan-shift: PASS in ${elapsed}s, $stitched flops on $chains chains ($layout)"
