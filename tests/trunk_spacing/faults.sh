#!/bin/bash
# The trunk spacing check passes the good block and fails every bad one
# with the expected message.
cd "$(dirname "$0")/../.."
cases=tests/cases/trunk_spacing
out=${1:?usage: faults.sh OUTPUT_FOLDER}
mkdir -p "$out"
status=0

check() {
    local name=$1
    if ! CASE_DEF=$cases/$name.def CASE_DB=$out/$name.odb openroad -no_init -exit tests/trunk_spacing/case_db.tcl \
        > "$out/${name}_db.log" 2>&1 || [ ! -s "$out/$name.odb" ]; then
        echo "trunk spacing: $name not built, see $out/${name}_db.log"
        return 2
    fi
    CLOCK_DB=$out/$name.odb openroad -no_init -exit flow/trunk_spacing.tcl > "$out/$name.log" 2>&1
}

# EXPECTED FAILURES
declare -A expected=(
    [bad_signal]="FAIL clk_dsp: met3 spacing 0.400 um, under 0.600 um, from trunk net clk_dsp_root to data at (44.575, 30.500)"
    [bad_patch]="FAIL clk_dsp: met3 spacing 0.400 um, under 0.600 um, from trunk net clk_dsp_root to data at (35.000, 30.500)"
    [bad_via]="FAIL hclk: met4 spacing 0.400 um, under 0.600 um, from trunk net hclk to data at (19.500, 31.200)"
    [bad_strap]="FAIL hclk: met4 spacing 0.400 um, under 0.600 um, from trunk net hclk to vccd1 at (20.500, 43.000)"
    [unjudged]="FAIL clk_dsp: no trunk shape at the rule's width on met3 or met4"
)

check good
result=$?
if [ $result -eq 0 ] && grep -q '^trunk spacing: pass' "$out/good.log"; then
    echo "trunk spacing: good passes"
else
    echo "trunk spacing: good FAILS, see $out/good.log"
    status=1
fi

for name in $(printf '%s\n' "${!expected[@]}" | sort); do
    check "$name"
    result=$?
    if [ $result -eq 1 ] && grep -qxF "${expected[$name]}" "$out/$name.log"; then
        echo "trunk spacing: $name fails as it must"
    else
        echo "trunk spacing: $name does not fail as expected (exit $result), see $out/$name.log"
        status=1
    fi
done
exit $status
