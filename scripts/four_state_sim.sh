#!/bin/bash
# Four-state simulation of a netlist: no control output is unknown during or after reset.
# Usage: four_state_sim.sh NETLIST BUILD_DIR; SIMULATE holds the simulator's command up to its file list.
set -uo pipefail

netlist=${1:-}
build=${2:-}
testbench=${TESTBENCH:-tb/four_state_tb.sv}
timeout_s=${TIMEOUT_S:-900}
started=$SECONDS

fail() {
    echo "FAIL four-state simulation: $*"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
[ -n "$build" ] || fail "usage: $0 NETLIST BUILD_DIR"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$testbench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$file" ] || fail "missing input $file"
done

# File list: the kit's cell and memory models, the netlist, the testbench
rm -rf "$build" && mkdir -p "$build"
{
    echo "-DFUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    for memory in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        [ -f "$srams/$memory.v" ] || fail "missing memory model $srams/$memory.v"
        echo "$srams/$memory.v"
    done
    realpath "$netlist"
    realpath "$testbench"
} > "$build/files.f"

timeout "$timeout_s" $SIMULATE -f "$build/files.f" > "$build/run.log" 2>&1
status=$?
grep "four-state:" "$build/run.log" | head -20
[ $status -ne 124 ] || fail "timed out after $timeout_s s"
[ $status -eq 0 ] || fail "exit $status, see $build/run.log"
summary=$(grep -E "^four-state: [0-9]+ checks, 0 with an unknown control output" "$build/run.log") \
    || fail "no summary in $build/run.log"
grep -q "^four-state: control outputs known" "$build/run.log" || fail "no verdict in $build/run.log"
echo "PASS four-state simulation: ${summary#four-state: } ($((SECONDS - started)) s)"
