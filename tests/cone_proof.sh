#!/usr/bin/env bash
# Cone proof of the ECO plan on small cones with one gate changed
set -uo pipefail
cd "$(dirname "$0")/.."

liberty=${SLOW_LIB:-/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

check() {
    if eval "$2"; then
        echo "PASS cone-proof: $1"
        passed=$((passed + 1))
    else
        echo "FAIL cone-proof: $1"
        sed 's/^/  /' "$work/out.txt"
        failed=$((failed + 1))
    fi
}

# Cones of two outputs: x is built otherwise in the second file, y has a NOR
# for the NAND
cones() {
    local module=$1 x_cells=$2 y_cell=$3
    cat <<VERILOG
module $module (
  input \\cut:a ,
  input \\cut:b ,
  input \\cut:c ,
  output \\end:x ,
  output \\end:y
);
  wire \\$module:n1 ;
  wire \\$module:n2 ;
  wire \\$module:n3 ;
$x_cells
  $y_cell \\$module:g3 (.A(\\cut:a ), .B(\\cut:c ), .Y(\\$module:n3 ));
  assign \\end:x  = \\$module:n2 ;
  assign \\end:y  = \\$module:n3 ;
endmodule
VERILOG
}
nand_x='  sg13g2_nand2_1 \released:g1 (.A(\cut:a ), .B(\cut:b ), .Y(\released:n2 ));'
and_x='  sg13g2_and2_1 \patched:g1 (.A(\cut:b ), .B(\cut:a ), .X(\patched:n1 ));
  sg13g2_inv_1 \patched:g2 (.A(\patched:n1 ), .Y(\patched:n2 ));'
cones released "$nand_x" sg13g2_nand2_1 > "$work/released.v"
cones patched "$and_x" sg13g2_nand2_1 > "$work/patched_equal.v"
cones patched "$and_x" sg13g2_nor2_1 > "$work/patched_changed.v"

prove() {
    tools/cone_proof.py --golden "$work/released.v" --candidate "$work/$1" --golden-top released \
        --candidate-top patched --liberty "$liberty" --work "$work/run" > "$work/out.txt" 2>&1
}

prove patched_equal.v
status=$?
check "equal cones proved" '[[ $status -eq 0 ]] && grep -q "^cone proof: 2 outputs, 2 proved equal, 0 differ" "$work/out.txt"'

prove patched_changed.v
status=$?
check "changed gate leaves end:y unproven" '[[ $status -eq 1 ]] && grep -q -x "unproven end:y differs" "$work/out.txt" \
    && ! grep -q "^unproven end:x" "$work/out.txt" && grep -q "1 proved equal, 1 differ, 0 undecided" "$work/out.txt"'

EQUIV=false prove patched_equal.v
status=$?
check "a checker that does not run is no pass" '[[ $status -eq 2 ]] && grep -q "FAIL" "$work/out.txt"'

echo "$passed passed, $failed failed"
(( failed == 0 ))
