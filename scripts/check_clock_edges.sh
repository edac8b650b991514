#!/usr/bin/env bash
# The SDC's generated clocks against the root gate outputs of a clk_rst simulation
set -euo pipefail
cd "$(dirname "$0")/.."

database=${DATABASE:-build/flow/9_final.odb}
out=${OUT:-build/clock_edges}
export THREADS=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# Gate outputs by clk_lane edge
source=${SOURCE:-.}
sources=""
for file in royston_pkg clk_rst clock_mux clock_gate reset_sync sync_bits timebase; do
    sources="$sources $source/rtl/$file.sv"
done
iverilog -g2012 -gsupported-assertions -o "$out/clock_edges.vvp" -s clock_edges_tb \
    tests/cases/clock_edges_tb.sv $sources 2> "$out/compile.log" || { cat "$out/compile.log"; echo "CLOCK EDGES FAIL: compile"; exit 1; }
timeout 300 vvp -n "$out/clock_edges.vvp" > "$out/edges.txt" || { echo "CLOCK EDGES FAIL: simulation"; exit 1; }
grep -q '^DONE$' "$out/edges.txt" || { echo "CLOCK EDGES FAIL: the simulation did not finish"; exit 1; }

# Timer waveforms and source latency against them
if DATABASE="$database" EDGES="$out/edges.txt" \
    openroad -no_init -no_splash -exit -log "$out/clock_edges.log" scripts/clock_edges.tcl > /dev/null 2>&1 &&
    grep -q '^clock edges: 0 failures$' "$out/clock_edges.log"; then
    grep -E '^(PASS|FAIL) ' "$out/clock_edges.log"
    echo "CLOCK EDGES PASS"
else
    grep -E '^(PASS|FAIL) |^Error|clock edges:' "$out/clock_edges.log" || tail -5 "$out/clock_edges.log"
    echo "CLOCK EDGES FAIL: see $out/clock_edges.log"
    exit 1
fi
