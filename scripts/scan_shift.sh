#!/usr/bin/env bash
# Scan shift simulation of a netlist

set -o pipefail

netlist=$1
work=$2
damage=$3
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell
jobs=${THREADS:-8}

fail() {
    echo "scan_shift: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

[ -n "$netlist" ] && [ -n "$work" ] || fail "usage: scan_shift.sh NETLIST WORK_DIR [swap|cut|hold]"
[ -f "$netlist" ] || fail "no netlist $netlist"
ls "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v > /dev/null 2>&1 || fail "no cell models in $cells"
command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$work"

# Trace the chains and write the simulation copy
# A damage (swap, cut or hold) is planted in memory first, to show the check
# failing.
echo "scan_shift: tracing the chains of $netlist"
python3 scripts/scan_chains.py "$netlist" ${damage:+--damage "$damage"} \
    --sim-netlist "$work/netlist.v" --plusargs "$work/chains.args" || fail "chain tracing failed"

# Build the simulation unless its inputs are unchanged
# The C++ is compiled without optimization, which would triple the build time
# for a run of a few seconds.
key=$(cat "$work/netlist.v" tb/scan_shift_tb.sv sim/*.sv scripts/scan_shift.sh "$cells"/*.v | sha256sum)
binary=$work/obj/scan_shift_tb
if [ -x "$binary" ] && [ "$(cat "$work/build.key" 2> /dev/null)" = "$key" ]; then
    echo "scan_shift: simulation inputs unchanged, reusing $binary"
else
    echo "scan_shift: building the simulation (several minutes, log in $work/build.log)"
    rm -f "$work/build.key"
    verilator --binary --timing --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module scan_shift_tb -o scan_shift_tb -Mdir "$work/obj" -j "$jobs" --output-split 3000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        tb/scan_shift_tb.sv "$work/netlist.v" sim/fakeram_32x46.sv sim/fakeram7_64x28.sv \
        "$cells"/asap7sc7p5t_*.v "$cells"/empty.v > "$work/build.log" 2>&1 \
        || { tail -n 20 "$work/build.log"; fail "simulation build failed"; }
    echo "$key" > "$work/build.key"
fi

# Shift every chain from a random start state
echo "scan_shift: simulating, log in $work/run.log"
"$binary" +verilator+rand+reset+2 +verilator+seed+1 +seed=1 $(cat "$work/chains.args") 2>&1 | tee "$work/run.log"
status=$?
last=$(grep -v '^- ' "$work/run.log" | grep -v '^[[:space:]]*$' | tail -n 1)
[ $status -eq 0 ] && [ "${last%%:*}" = "SCAN SHIFT PASS" ] || fail "simulation failed (exit status $status)"
