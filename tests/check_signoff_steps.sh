#!/usr/bin/env bash
# Usage, from the project's root: tests/check_signoff_steps.sh [MAKEFILE]
# Runs make -j2 signoff on a copy of the Makefile with stand-ins for the flow, the sign-off and the
# own checks, once with each revision's build failing, once with the release runs failing and once
# with every step passing. Each revision must go through its own steps whatever the other's build
# did, and the target must fail exactly when a step did.
set -u

makefile=${1:-Makefile}
dir=$(realpath -m "${CHECK_OUT:-build/signoff_steps_test}")
status=0
rm -rf "$dir"
mkdir -p "$dir/eco" "$dir/rtl" "$dir/model" "$dir/tb" "$dir/scripts" "$dir/bin"
cp "$makefile" "$dir/Makefile"
cp eco/final.mk "$dir/eco/"

# STAND-INS
for script in scan_shift.py check_top_metal.py; do
    echo 'raise SystemExit(0)' > "$dir/scripts/$script"
done
printf '#!/bin/sh\nexit 0\n' > "$dir/scripts/reset_x.sh"
printf '#!/bin/sh\necho "openroad stand-in $*"\n' > "$dir/bin/openroad"
printf '#!/bin/sh\necho "sign-off stand-in $*"\ncase " $* " in *" --release "*) [ -z "$RELEASE_FAILS" ] ;; esac\n' > "$dir/bin/signoff-stand-in"
# The flow stand-in writes the view that a hand-off call asks for, so that the views can be stamped.
# An ECO call takes two seconds and leaves a mark; a hand-off call fails unless its variant's ECO
# has left one, since the hand-off reads the ECO's layout (run r22 ran them side by side).
cat > "$dir/bin/flow-stand-in" <<'STAND_IN'
#!/bin/sh
for arg in "$@"; do
    case $arg in
        HANDOFF_DIR=*) views=${arg#*=} ;;
        CORNERS=*) corner=${arg#*=} ;;
        HANDOFF_MODE=*) mode=${arg#*=} ;;
        FLOW_VARIANT=*) variant=${arg#*=} ;;
        RUN_SCRIPT=*/eco.tcl) eco=1 ;;
    esac
done
if [ -n "$eco" ]; then
    sleep 2
    touch "eco_done_$variant"
fi
if [ -n "$views" ] && [ ! -e "eco_done_$variant" ]; then
    echo "flow stand-in: hand-off of $variant before its ECO"
    exit 1
fi
if [ -n "$views" ] && [ -n "$mode" ]; then
    echo "create_clock" > "$views/segfind_$mode.sdc"
elif [ -n "$views" ]; then
    echo "library (segfind) {}" > "$views/segfind_${corner:-typ}.lib"
    [ -n "$corner" ] || echo "VERSION 5.8 ;" > "$views/segfind.lef"
fi
echo "flow stand-in $*"
STAND_IN
chmod +x "$dir/scripts/reset_x.sh" "$dir/bin/openroad" "$dir/bin/signoff-stand-in" "$dir/bin/flow-stand-in"
for variant in eco final_eco final_eco2; do
    mkdir -p "$dir/build/segfind/results/ihp-sg13g2/segfind/$variant"
    for file in 6_1_fill.sdc 6_final.gds 6_final.v 6_final.spef; do
        touch "$dir/build/segfind/results/ihp-sg13g2/segfind/$variant/$file"
    done
done

# scenario NAME EXPECTED_EXIT EXPECTED_STATUS [make variable=value ...]
scenario() {
    local name=$1 expected_exit=$2 expected=$3
    shift 3
    rm -f "$dir"/eco_done_*
    (cd "$dir" && PATH=$dir/bin:$PATH RELEASE_FAILS=${RELEASE_FAILS:-} make -j2 signoff ORFS="$dir/bin/flow-stand-in" \
        FINAL_ORFS="$dir/bin/flow-stand-in" SIGNOFF="signoff-stand-in run signoff/segfind.toml" \
        FINAL_SIGNOFF="signoff-stand-in run signoff/segfind_final.toml" PYTHON_EXE=python3 "$@") > "$dir/$name.log" 2>&1
    local gate=$?
    local listed
    listed=$(grep -E '^(base|final|release)[a-z-]*: ' "$dir/$name.log" | tail -n 8 | tr '\n' ';')
    if [ "$(( gate != 0 ))" -ne "$expected_exit" ] || [ "$listed" != "$expected" ]; then
        echo "FAIL: $name exited with $gate and listed '$listed', expected '$expected', see $dir/$name.log"
        status=1
    else
        echo "PASS: $name exited with $gate: $listed"
    fi
}

scenario final_build_fails 1 "base-build: pass;base: pass;base-checks: pass;release-base: pass;final-build: FAIL;final: FAIL (build);final-checks: FAIL (build);release-final: FAIL (build);" \
    FINAL_ORFS=false
scenario base_build_fails 1 "base-build: FAIL;base: FAIL (build);base-checks: FAIL (build);release-base: FAIL (build);final-build: pass;final: FAIL (base build);final-checks: pass;release-final: FAIL (base build);" \
    ORFS=false
RELEASE_FAILS=1 scenario release_fails 1 "base-build: pass;base: pass;base-checks: pass;release-base: FAIL;final-build: pass;final: pass;final-checks: pass;release-final: FAIL;"
scenario all_pass 0 "base-build: pass;base: pass;base-checks: pass;release-base: pass;final-build: pass;final: pass;final-checks: pass;release-final: pass;"
exit $status
