#!/usr/bin/env bash
# Usage, from the project's root after the flow through placement: tests/check_utilization_bad.sh [ODB]
# The utilization check must fail on bad copies of a placed database, each for a reason that it does
# not already report on the database itself.
set -u

good=${1:-build/segfind/results/ihp-sg13g2/segfind/base/3_place.odb}
dir=${CHECK_OUT:-build/layout_checks/utilization_test}
mkdir -p "$dir"
status=0

check() {
    ODB=$1 openroad -exit -no_init -threads 1 scripts/utilization.tcl > "$dir/$2.log" 2>&1
}

expect_failure() {
    local name=$1 gate=$2 symptom=$3
    if [ "$gate" -eq 0 ] || ! grep -q -- "$symptom" "$dir/$name.log"; then
        echo "FAIL: the check exited with $gate on $name without '$symptom', see $dir/$name.log"
        status=1
    elif grep -q -- "$symptom" "$dir/good.log"; then
        echo "FAIL: '$symptom' is reported on $good already, so $name shows nothing, see $dir/good.log"
        status=1
    else
        echo "PASS: the check fails on $name: $(grep -m1 -- "$symptom" "$dir/$name.log")"
    fi
}

# GOOD DATABASE
check "$good" good
echo "the check exited with $? on $good: $(tail -n 1 "$dir/good.log")"

# UNREADABLE DATABASE
check "$dir/missing.odb" missing
expect_failure missing $? "^FAIL cannot read the database"

# BAD COPIES
for case in unplaced dense heavy; do
    if ! GOOD_ODB=$good BAD_ODB=$dir/$case.odb CASE=$case \
        openroad -exit -no_init -threads 1 tests/cases/utilization_bad.tcl > "$dir/make_$case.log" 2>&1; then
        echo "FAIL: could not make the $case database from $good, see $dir/make_$case.log"
        status=1
        continue
    fi
    check "$dir/$case.odb" "$case"
    gate=$?
    case $case in
        unplaced) expect_failure unplaced $gate "^FAIL the database has no placed standard cells" ;;
        dense) expect_failure dense $gate "^FAIL channel_01 at .* of its free area, above" ;;
        heavy) expect_failure heavy $gate "^FAIL utilization .* of the core less macros, above" ;;
    esac
done
exit $status
