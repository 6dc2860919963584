#!/usr/bin/env bash
# Bad inputs of the hand-off scripts: each case must fail with its own message
set -uo pipefail

work="$HANDOFF_CHECK/selftest"
rm -rf "$work"
mkdir -p "$work"
status=0

expect_failure() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL selftest: $name passed a bad input"
        status=1
    elif ! grep -q -- "$message" "$work/$name.log"; then
        echo "FAIL selftest: $name failed without '$message'"
        tail -3 "$work/$name.log"
        status=1
    else
        echo "PASS selftest: $name fails as it must"
    fi
}

# Parasitics
expect_failure spef_missing "no nominal SPEF" \
    python3 scripts/handoff_spef.py --corner slow_1p08V_125C --scale 1.12 "$work/none.spef" "$work/out.spef"
head -20 "$HANDOFF/ssbv_typ_1p20V_25C.spef" > "$work/header_only.spef"
expect_failure spef_no_caps "no units header, nets or capacitances" \
    python3 scripts/handoff_spef.py --corner slow_1p08V_125C --scale 1.12 "$work/header_only.spef" "$work/out.spef"

# Abstract: the supply pin VDD and the Metal3 obstruction taken out
python3 - "$HANDOFF/ssbv.lef" "$work/bad.lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"  PIN VDD\n.*?  END VDD\n", "", text, flags=re.S)
text = re.sub(r"    LAYER Metal3 ;\n     RECT [^\n]*\n", "", text)
open(sys.argv[2], "w").write(text)
EOF
expect_failure lef_bad "no obstruction over the die on Metal3" \
    python3 scripts/handoff_lef.py check --def "$BUILD/6_final.def" "$work/bad.lef"
expect_failure lef_bad_supply "supply pin VDD is missing" \
    python3 scripts/handoff_lef.py check --def "$BUILD/6_final.def" "$work/bad.lef"
expect_failure lef_missing "no LEF" \
    python3 scripts/handoff_lef.py close --def "$BUILD/6_final.def" "$work/none.lef" "$work/out.lef"

# Grade: the late derate left out
grep -v "^set_timing_derate -late" constraints/grade.sdc > "$work/grade_no_late.sdc"
expect_failure grade_no_late "late cell derate" \
    python3 scripts/handoff_grade.py --sdc "$work/grade_no_late.sdc" --layout flow/grade.tcl "$work/grade.tcl"
expect_failure grade_missing "handoff_grade: no" \
    python3 scripts/handoff_grade.py --sdc "$work/none.sdc" --layout flow/grade.tcl "$work/grade.tcl"

# Layout sessions without their parasitics or views
expect_failure sdc_missing "handoff_sdc: no $work/none.spef" \
    env SDC_MODE=func SDC_CORNER=slow_1p08V_125C SDC_SPEF="$work/none.spef" SDC_OUTPUT="$work/out.sdc" \
    $PNR_RUN scripts/handoff_sdc.tcl
expect_failure views_missing "views: no $work/none.spef" \
    env VIEW_MODE=func VIEW_CORNER=slow_1p08V_125C VIEW_SPEF="$work/none.spef" VIEW_OUTPUT="$work/out.lib" \
    $PNR_RUN flow/views.tcl
mkdir -p "$work/empty"
expect_failure check_missing "handoff_check: no $work/empty/ssbv.lef" \
    env CHECK_VIEW=parent CHECK_MODE=func CHECK_CORNER=slow_1p08V_125C HANDOFF="$work/empty" \
    CHECK_OUTPUT="$work/out.tsv" $PNR_RUN scripts/handoff_check.tcl

# Comparison: views 50 ps off, a path that was not found, and results left out
printf 'block\tfunc\tslow\tobs_in\tobs_tvalid\tsetup\t1.0000\nblock_no_credit\tfunc\tslow\tobs_in\tobs_tvalid\tsetup\t1.0000\n' \
    > "$work/block.tsv"
printf 'parent\tfunc\tslow\tobs_in\tobs_tvalid\tsetup\t1.0500\n' > "$work/parent_off.tsv"
printf 'parent\tfunc\tslow\tobs_in\tobs_tvalid\tsetup\tnone\n' > "$work/parent_none.tsv"
expect_failure compare_off "check handoff ports: FAIL" \
    python3 scripts/handoff_compare.py --tolerance "$HANDOFF_TOLERANCE" "$work/block.tsv" "$work/parent_off.tsv"
expect_failure compare_none "no path" \
    python3 scripts/handoff_compare.py --tolerance "$HANDOFF_TOLERANCE" "$work/block.tsv" "$work/parent_none.tsv"
expect_failure compare_missing "no results in" \
    python3 scripts/handoff_compare.py --tolerance "$HANDOFF_TOLERANCE" "$work/block.tsv" "$work/none.tsv"

# Manifest of a set with its grade script missing
mkdir -p "$work/set"
cp "$HANDOFF/ssbv.lef" "$work/set/"
expect_failure manifest_missing "missing ssbv_grade.tcl" \
    python3 scripts/handoff_manifest.py "$work/set" "$work/set/ssbv_manifest.csv" ssbv.lef ssbv_grade.tcl

cp "$HANDOFF/ssbv_grade.tcl" "$work/set/"
sed '1a source /opt/signoff/sdc.tcl' "$HANDOFF/ssbv_func_slow_1p08V_125C.sdc" > "$work/set/ssbv_func_slow_1p08V_125C.sdc"
expect_failure manifest_outside "ssbv_func_slow_1p08V_125C.sdc reads a file or path outside the set" \
    python3 scripts/handoff_manifest.py "$work/set" "$work/set/ssbv_manifest.csv" \
    ssbv.lef ssbv_grade.tcl ssbv_func_slow_1p08V_125C.sdc

exit $status
