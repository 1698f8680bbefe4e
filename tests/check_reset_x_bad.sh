#!/usr/bin/env bash
# Usage, from the project's root after synthesis: tests/check_reset_x_bad.sh [NETLIST]
# The reset check must fail on a netlist whose AHB slave state register has no reset, and name ahb_hreadyout.
set -u

good=${1:-build/segfind/results/ihp-sg13g2/segfind/base/1_2_yosys.v}
dir=${CHECK_OUT:-build/reset_x/bad}
mkdir -p "$dir"

if ! bad=$(tests/cases/reset_x_bad.py "$good" "$dir" 2> "$dir/make_bad.log"); then
    echo "FAIL: could not make the bad netlist, see $dir/make_bad.log"
    exit 1
fi

RESET_X_OUT=$dir/run scripts/reset_x.sh "$bad" > "$dir/check.log" 2>&1
gate=$?

if [ "$gate" -ne 0 ] && grep -q "^FAIL reset_x: ahb_hreadyout is x after fabric edge" "$dir/check.log"; then
    echo "PASS: the reset check fails on the slave without a state reset: $(grep -m1 '^FAIL reset_x' "$dir/check.log")"
    exit 0
fi
echo "FAIL: the reset check exited with $gate on the slave without a state reset, see $dir/check.log"
exit 1
