#!/usr/bin/env bash
set -u

good=${1:-build/segfind/results/ihp-sg13g2/segfind/base/4_cts.odb}
dir=${CHECK_OUT:-build/clock_skew/test}
corner=${CORNER:-slow}
mkdir -p "$dir"

if ! GOOD_ODB=$good BAD_ODB=$dir/bad.odb openroad -exit -no_init -threads 1 tests/cases/clock_skew_bad.tcl > "$dir/make_bad.log" 2>&1; then
    echo "FAIL: could not make the bad database, see $dir/make_bad.log"
    exit 1
fi
register=$(sed -n 's/^delayed register //p' "$dir/make_bad.log" | tr -d '\\')
if [ -z "$register" ]; then
    echo "FAIL: the generator named no register, see $dir/make_bad.log"
    exit 1
fi

ODB=$dir/bad.odb CORNER=$corner openroad -exit -no_init -threads 2 scripts/clock_skew.tcl > "$dir/bad.log" 2>&1
gate=$?

# The check must fail on the port registers and name the delayed one
if [ "$gate" -ne 0 ] && grep -q "^FAIL port registers" "$dir/bad.log" \
    && grep "^over " "$dir/bad.log" | grep -qF " $register ("; then
    echo "PASS: the clock skew check fails on the delayed port register: $(grep -m1 '^FAIL port registers' "$dir/bad.log")"
    exit 0
fi
echo "FAIL: the clock skew check exited with $gate and did not flag $register, see $dir/bad.log"
exit 1
