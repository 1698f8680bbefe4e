#!/usr/bin/env bash
# Usage: scripts/reset_x.sh [NETLIST]
# NETLIST defaults to RESET_X_NETLIST or else the synthesised netlist. RESET_X_OUT names the build folder
# under the project's root, RESET_X_TIMEOUT the limit in seconds for compile and run together.
set -u
netlist=${1:-${RESET_X_NETLIST:-}}
[ -n "$netlist" ] && netlist=$(realpath -ms "$netlist")
cd "$(dirname "$0")/.."

netlist=${netlist:-build/segfind/results/ihp-sg13g2/segfind/base/1_2_yosys.v}
out=${RESET_X_OUT:-build/reset_x}
limit=${RESET_X_TIMEOUT:-120}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FAIL reset_x: $*"
    exit 1
}

# SOURCES
# Icarus cannot elaborate the RTL, so the bench runs on a netlist with the kit's cell and SRAM models.
sources=(
    tb/reset_x_tb.sv
    "$netlist"
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for source in "${sources[@]}"; do
    [ -s "$source" ] || fail "missing or empty $source"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not on PATH"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/reset_x.vvp" "$out/compile.log" "$out/run.log"
echo "netlist $netlist"

# COMPILE
# FUNCTIONAL selects the SRAM models without timing checks. The cells' specify blocks draw
# "sorry: ifnone" warnings from Icarus, which are harmless at zero delay.
start=$SECONDS
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "compile time-out after $limit s"
[ "$status" -eq 0 ] && [ -s "$out/reset_x.vvp" ] || fail "compile error $status, see $out/compile.log: $(grep -m1 -v 'sorry: ifnone' "$out/compile.log")"

# RUN
left=$((limit - (SECONDS - start)))
[ "$left" -gt 0 ] || fail "no time left to run after compiling"
timeout "$left" vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "run time-out after $limit s in all, see $out/run.log"
grep -E '^(FAIL|also|PASS)' "$out/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS reset_x' "$out/run.log" || grep -q '^FAIL' "$out/run.log"; then
    grep -q '^FAIL' "$out/run.log" || echo "FAIL reset_x: simulator exited with $status and no verdict, see $out/run.log"
    exit 1
fi
echo "compile and run took $((SECONDS - start)) s"
