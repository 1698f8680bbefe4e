#!/usr/bin/env bash
# Usage, from the project's root: tests/check_top_metal_bad.sh
# The TopMetal2 check must pass on a kit SRAM and fail on a missing file, an empty layout and a
# layout with one TopMetal2 strap and one TopMetal2 label.
set -u

python=${PYTHON_EXE:?set PYTHON_EXE to a python with the klayout module}
dir=${CHECK_OUT:-build/layout_checks/top_metal_test}
mkdir -p "$dir"
status=0

check() {
    GDS=$1 "$python" scripts/check_top_metal.py > "$dir/$2.log" 2>&1
}

expect_failure() {
    local name=$1 gate=$2
    shift 2
    for symptom in "$@"; do
        if [ "$gate" -ne 0 ] && grep -q -- "$symptom" "$dir/$name.log"; then
            echo "PASS: the check fails on $name: $(grep -m1 -- "$symptom" "$dir/$name.log")"
        else
            echo "FAIL: the check exited with $gate on $name without '$symptom', see $dir/$name.log"
            status=1
        fi
    done
}

# KIT SRAM
# The SRAMs stop at Metal4, so a check that fails here would fail on anything.
check "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds" sram
gate=$?
if [ "$gate" -eq 0 ] && grep -q "^TOP METAL CHECK PASSED" "$dir/sram.log"; then
    echo "PASS: the check passes on the hit bank SRAM: $(grep highest_metal "$dir/sram.log")"
else
    echo "FAIL: the check exited with $gate on the hit bank SRAM, see $dir/sram.log"
    status=1
fi

# MISSING FILE
check "$dir/missing.gds" missing
expect_failure missing $? "^FAIL cannot read the GDS"

# BAD LAYOUTS
if "$python" tests/cases/top_metal_bad.py "$dir" > "$dir/make_bad.log" 2>&1; then
    check "$dir/top_metal_empty.gds" empty
    expect_failure empty $? "^FAIL the layout in .* is empty"
    check "$dir/top_metal_bad.gds" bad
    expect_failure bad $? "^FAIL TopMetal2 drawing has 1 shape" "^FAIL TopMetal2 text has 1 shape"
else
    echo "FAIL: could not write the bad layouts, see $dir/make_bad.log"
    status=1
fi
exit $status
