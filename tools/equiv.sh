#!/usr/bin/env bash
# Equivalence of a netlist of the flow with the RTL: tools/equiv.sh NETLIST
# A netlist after synthesis is proved in two jobs, the RTL against the
# synthesized netlist and that netlist against the later one.
set -uo pipefail

fail() {
    echo "equiv: FAIL: $*" >&2
    exit 1
}

(( $# == 1 )) || fail "usage: tools/equiv.sh NETLIST"
netlist=$1
build=${BUILD:-build/ssbv}
hints=${EQUIV_HINTS:-$build/1_synth_hints}
synthesized=${EQUIV_SYNTHESIZED:-$build/1_synth.v}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
srams=${SRAM_DIR:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram}
template=tools/equiv.yaml
layout_template=tools/equiv_layout.yaml

[[ -f ${DESIGN_JSON:-design.json} ]] || fail "${DESIGN_JSON:-design.json} not found; run from the repository root"
[[ -f $template ]] || fail "$template not found"
[[ -f $layout_template ]] || fail "$layout_template not found"
[[ -s $netlist ]] || fail "netlist $netlist not found or empty"
[[ -s $synthesized ]] || fail "synthesized netlist $synthesized not found or empty"
[[ -f $hints/hints.lec ]] || fail "no synthesis hints in $hints"
synth=${SYNTH:-gatesyn}
checker=${EQUIV:-eqcheck}
command -v "$synth" > /dev/null || fail "$synth not found"
command -v "$checker" > /dev/null || fail "$checker not found"

json() {
    python3 -c "import json, os, sys; print(eval(sys.argv[1], {'d': json.load(open(os.environ.get('DESIGN_JSON', 'design.json')))}))" "$1" | grep .
}
top=$(json 'd["top"]')
mapfile -t files < <(json '"\n".join(d["files"] or [])')
mapfile -t includes < <(json '"\n".join(d["inc"] or [])')
mapfile -t clocks < <(json '"\n".join(c["port"] for c in d["clocks"])')
mapfile -t macros < <(json '"\n".join(d["macros"] or [])')
mapfile -t defines < <(json '"\n".join(f"{k}={v}" for k, v in (d.get("defines") or {}).items())')
(( ${#files[@]} > 0 )) || fail "design.json lists no RTL files"
(( ${#clocks[@]} > 0 )) || fail "design.json lists no clocks"

libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in "${macros[@]}"; do
    libraries+=("$srams/lib/${macro}_slow_1p08V_125C.lib")
done
for library in "${libraries[@]}"; do
    [[ -f $library ]] || fail "missing library $library"
done

# Work folder
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
real_build=$(realpath -e "$build") || fail "build folder $build not found"
work=$real_build/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs
reference=("$synth" ref --top "$top" --remove-port scan_out --threads "$threads"
    -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for library in "${libraries[@]}"; do
    reference+=(--lib "$library")
done
for folder in "${includes[@]}"; do
    reference+=(-I "$folder")
done
for define in "${defines[@]}"; do
    reference+=(-D "$define")
done
"${reference[@]}" "${files[@]}" > "$work/ref.log" 2>&1 || fail "reference not written, see $work/ref.log"
[[ -s $work/in/ref.v && -f $work/in/ref.v.boxes ]] || fail "reference incomplete, see $work/ref.log"

# An x in the reference (a read past the end of an array, say) lets the
# netlist take any value there, so the job has to say so.
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case|z) " "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: the reference holds x, golden_x dont_care:"
    grep -E "^(x|undriven|full_case|parallel_case|z) " "$work/in/ref.findings" | sed 's/^/  /'
fi

# Netlist copies with the scan outputs made internal
internal_scan_out() {
    python3 - "$1" "$2" <<'PY' || fail "scan outputs not found in $1"
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = re.sub(r",\s*scan_out\b", "", text[:header_end], count=1)
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;",
                      text[header_end:], count=1, flags=re.M)
if header == text[:header_end] or count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(header + body)
PY
}
internal_scan_out "$synthesized" "$work/in/net.v"

# Hints, linked where the file system allows it
cp -rl "$hints" "$work/in/hints" 2> /dev/null || cp -r "$hints" "$work/in/hints" || fail "hints not copied"

# Job
quote_list() {
    local item out=""
    for item in "$@"; do
        out+="${out:+, }'$item'"
    done
    echo "$out"
}
write_job() {
    sed -e "s|@TOP@|$top|" \
        -e "s|@LIBERTY@|$(quote_list "${libraries[@]}")|" \
        -e "s|@CLOCKS@|$(quote_list "${clocks[@]}")|" \
        -e "s|@GOLDEN_X@|$golden_x|" \
        -e "s|@THREADS@|$threads|" \
        -e "s|@BUDGET@|$budget|" \
        "$1" > "$2"
}
write_job "$template" "$work/job.yaml"
while read -r setting; do
    grep -q -x -F "$setting" "$work/job.yaml" || fail "the hints need '$setting' in the job"
done < <(sed -n 's/^# the job needs //p' "$hints/hints.lec")

# Run
# Exit 0 is the only pass; 2 (no answer) can hide a real difference.
run_job() {
    local folder=$1 what=$2 start status elapsed
    start=$SECONDS
    (cd "$folder" && timeout $(( budget + 600 )) "$checker" --config job.yaml) > "$folder/run.log" 2>&1
    status=$?
    elapsed=$(( SECONDS - start ))
    tail -5 "$folder/run.log"
    case $status in
        0) echo "equiv: PASS in ${elapsed}s, $what" ;;
        1) fail "not equivalent after ${elapsed}s, see $folder/run.log" ;;
        2) fail "no answer after ${elapsed}s, see $folder/run.log" ;;
        124) fail "timed out after ${elapsed}s" ;;
        *) fail "$checker exit $status after ${elapsed}s, see $folder/run.log" ;;
    esac
}
run_job "$work" "$synthesized against the RTL"

[[ $(realpath -e "$netlist") == $(realpath -e "$synthesized") ]] && exit 0

# Later netlist against the synthesized one
# The hints of synthesis lead only to the synthesized netlist. Setup repair
# after the clock tree rebuilds cones of logic (RSZ-9903), and on the fast
# grade's layout the checker then found no relation with the RTL, while the
# later netlist against the synthesized one takes seconds. Both jobs run under
# mode replace, so together they show that each power-up of the later netlist
# acts as one of the RTL.
layout=$work/layout
mkdir -p "$layout/in"
internal_scan_out "$synthesized" "$layout/in/synth.v"
internal_scan_out "$netlist" "$layout/in/net.v"
cp "$work/in/ref.v.boxes" "$layout/in/"
write_job "$layout_template" "$layout/job.yaml"
run_job "$layout" "$netlist against $synthesized"
echo "equiv: PASS, $netlist against the RTL in two jobs"
