#!/usr/bin/env bash
# Idle and full-load power by clock branch at the placement, on ideal clocks
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/power
bench=$out/bench
database=${POWER_DATABASE:-$out/placed.odb}
corners=${POWER_CORNERS:-TT SS}
period_ns=0.83334
export THREADS=${THREADS:-4}

for file in "$database" design.json flow/scripts/common.tcl flow/royston_ser/setup.tcl; do
    [ -r "$file" ] || { echo "power estimate: $file is missing"; exit 1; }
done
mkdir -p "$bench"

# Bench with a VCD window
# The wrapper starts the dump at +dump_from_ns and ends the run at +dump_to_ns.
cat > "$bench/power_trace.sv" <<'EOF'
`timescale 1ns / 1ps

module power_trace;
  royston_ser_tb bench ();

  real from_ns = -1.0;
  real to_ns = 0.0;
  string vcd_file = "activity.vcd";

  initial begin
    void'($value$plusargs("dump_from_ns=%f", from_ns));
    void'($value$plusargs("dump_to_ns=%f", to_ns));
    void'($value$plusargs("vcd=%s", vcd_file));
    if (from_ns >= 0.0) begin
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
EOF
read -r -a rtl <<< "$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + ['rtl/models/fakeregfile_64x64.sv'] + d['bench']['files']))")"
verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --top-module power_trace \
    -Mdir "$bench/obj" -o sim -j "$THREADS" --build-jobs "$THREADS" \
    "${rtl[@]}" "$bench/power_trace.sv" > "$bench/build.log" 2>&1 || { tail -20 "$bench/build.log"; exit 1; }

run() {
    local log=$1; shift
    "$bench/obj/sim" "$@" +period_ns=$period_ns > "$log" 2>&1
    grep -q '^BENCH PASS$' "$log" || { echo "power estimate: $log has no BENCH PASS"; exit 1; }
}

# Windows
# Full load is the first metaframe that carries 128 frames and is followed by
# another, so acquisition, encoders and lanes all run through it. Idle is the
# window that the idle run prints.
run "$bench/workload.log" +test=workload +verbose
run "$bench/idle.log" +test=idle
read -r load_from load_to < <(awk '/metaframe at edge [1-9][0-9]*: 128 frames/ {
        gsub(/[][]/, "", $1); t[n++] = $1 } END { if (n >= 2) print 2 * t[0] - t[1], t[0] }' "$bench/workload.log")
idle_from=$(awk '$1 == "FIGURE" && $2 == "idle_from_ns" { print $3 }' "$bench/idle.log")
idle_to=$(awk '$1 == "FIGURE" && $2 == "idle_to_ns" { print $3 }' "$bench/idle.log")
for value in "${load_from:-}" "${load_to:-}" "$idle_from" "$idle_to"; do
    [ -n "$value" ] || { echo "power estimate: a window is missing from the bench logs"; exit 1; }
done
echo "full load $load_from to $load_to ns, idle $idle_from to $idle_to ns"

# Activity
for state in workload idle; do
    if [ $state = workload ]; then from=$load_from; to=$load_to; else from=$idle_from; to=$idle_to; fi
    "$bench/obj/sim" +test=$state +period_ns=$period_ns +dump_from_ns="$from" +dump_to_ns="$to" \
        +vcd="$bench/$state.vcd" > "$bench/${state}_trace.log" 2>&1
    python3 scripts/power_estimate.py "$bench/$state.vcd" --to-ns "$to" --out "$bench/$state.activity"
done

# Power
for corner in $corners; do
    for state in workload idle; do
        POWER_DATABASE=$database POWER_CORNER=$corner POWER_VCD=$bench/$state.vcd \
        POWER_ACTIVITY=$bench/$state.activity POWER_REPORT=$out/${state}_$corner.txt \
            openroad -no_init -no_splash -exit -log "$out/${state}_$corner.log" scripts/power_estimate.tcl > /dev/null
        grep -q '^## clock sinks' "$out/${state}_$corner.txt" || { echo "power estimate: $out/${state}_$corner.txt is incomplete"; exit 1; }
    done
done

# Idle share of full load
for corner in $corners; do
    awk -v corner="$corner" '
        /^## / { table = $0; next }
        FNR == 1 { state = (FILENAME ~ /idle/) ? "idle" : "load" }
        table ~ /propagated/ && NF == 6 && $1 != "branch" { p[state, $1] = $6 }
        table ~ /at most/ && NF == 6 && $1 != "branch" { c[state, $1] = $6 }
        END {
            split("clk_lane fec_encoder fec_lane smp pclk top", cells, " ")
            printf "%s corner, standard cells (mW): load / idle, propagated then one transition per cycle\n", corner
            for (i = 1; i <= 6; i++) {
                b = cells[i]
                printf "  %-12s %9.3f %9.3f %9.3f %9.3f\n", b, p["load", b], p["idle", b], c["load", b], c["idle", b]
                pl += p["load", b]; pi += p["idle", b]; cl += c["load", b]; ci += c["idle", b]
            }
            printf "  %-12s %9.3f %9.3f %9.3f %9.3f\n", "total", pl, pi, cl, ci
            printf "  %-12s %9.3f %9.3f %9.3f %9.3f\n", "macros", p["load", "macro"], p["idle", "macro"], c["load", "macro"], c["idle", "macro"]
            printf "  idle share %.1f%% propagated, %.1f%% one transition per cycle\n", 100 * pi / pl, 100 * ci / cl
        }' "$out/workload_$corner.txt" "$out/idle_$corner.txt" | tee "$out/summary_$corner.txt"
done
