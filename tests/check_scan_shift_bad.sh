#!/usr/bin/env bash
# Usage, from the project's root after the flow through placement: tests/check_scan_shift_bad.sh [ODB]
# The scan shift check must fail on a missing netlist, and on a netlist in which chain 3 has one flop
# out of shift mode and chain 9 is cut, with every other chain passing.
set -u

good=${1:-build/segfind/results/ihp-sg13g2/segfind/base/3_place.odb}
dir=${CHECK_OUT:-build/scan_shift/bad}
mkdir -p "$dir"
status=0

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

# MISSING NETLIST
NETLIST=$dir/missing.v SCAN_SHIFT_OUT=$dir/missing python3 scripts/scan_shift.py > "$dir/missing.log" 2>&1
expect_failure missing $? "^FAIL netlist .*missing.v not found"

# SCAN ENABLE HELD LOW AND CHAIN CUT
rm -f "$dir/bad.v"
if GOOD_ODB=$good BAD_NETLIST=$dir/bad.v openroad -exit -no_init -threads 1 tests/cases/scan_shift_bad.tcl \
        > "$dir/make_bad.log" 2>&1 && [ -s "$dir/bad.v" ]; then
    NETLIST=$dir/bad.v SCAN_SHIFT_OUT=$dir/bad python3 scripts/scan_shift.py > "$dir/bad.log" 2>&1
    expect_failure bad $? "^FAIL chain 3: " \
        "^FAIL chain 9 cannot be traced: the scan path after scan_in\[9\] reaches no scan flop" \
        "^scan shift: 2 failures$"
else
    echo "FAIL: could not make the bad netlist from $good, see $dir/make_bad.log"
    status=1
fi
exit $status
