#!/usr/bin/env bash
# Idle standard-cell power against full load, from the bench's idle and workload runs (release 2.0 copy)
set -Eeuo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "IDLE POWER FAIL: $*"
    exit 1
}
trap 'echo "IDLE POWER FAIL: scripts/power/idle_power.sh stopped at line $LINENO"' ERR

database=${DATABASE:-build/flow/9_final.odb}
corners=${CORNERS:-SS TT FF}
out=${OUT:-build/idle_power}
bench=$out/bench
period_ns=0.83334
export THREADS=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Limit
# LIMIT_PCT may lower the specification's 15% to see the check fail, never raise it.
limit=15
judged=SS
if [ -n "${LIMIT_PCT:-}" ]; then
    awk -v value="$LIMIT_PCT" -v limit=$limit 'BEGIN { exit !(value ~ /^[0-9]+(\.[0-9]+)?$/ && value + 0 <= limit) }' ||
        fail "LIMIT_PCT=$LIMIT_PCT is not a figure at or below the specification's $limit%"
    limit=$LIMIT_PCT
fi
case " $corners " in
    *" $judged "*) ;;
    *) fail "CORNERS=\"$corners\" leaves out $judged, where the limit is judged" ;;
esac
for file in "$database" "${SOURCE:-.}/design.json" flow/scripts/common.tcl flow/royston_ser/setup.tcl; do
    [ -r "$file" ] || fail "$file is missing"
done
for corner in $corners; do
    spef_name=SPEF_$corner
    spef=${!spef_name:-}
    [ -z "$spef" ] || [ -r "$spef" ] || fail "$spef_name=$spef is missing"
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
# SOURCE names another source tree (a patched copy)
source=${SOURCE:-.}
read -r -a rtl <<< "$(python3 -c "import json, sys; d = json.load(open(sys.argv[1] + '/design.json')); print(' '.join(sys.argv[1] + '/' + f for f in d['files'] + ['rtl/models/fakeregfile_64x64.sv'] + d['bench']['files']))" "$source")"
verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --top-module power_trace \
    -Mdir "$bench/obj" -o sim -j "$THREADS" --build-jobs "$THREADS" \
    "${rtl[@]}" "$bench/power_trace.sv" > "$bench/build.log" 2>&1 || { tail -20 "$bench/build.log"; fail "the bench does not build"; }

run() {
    local log=$1
    shift
    "$bench/obj/sim" "$@" +period_ns=$period_ns > "$log" 2>&1 || true
    grep -q '^BENCH PASS$' "$log" || fail "$log has no BENCH PASS"
}

# Windows
# Full load is the first metaframe that carries 128 frames and is followed by
# another, so acquisition, encoders and lanes all run through it. Idle is the
# window that the idle run prints.
run "$bench/workload.log" +test=workload +verbose
run "$bench/idle.log" +test=idle
read -r load_from load_to < <(awk '/metaframe at edge [1-9][0-9]*: 128 frames/ {
        gsub(/[][]/, "", $1); t[n++] = $1 } END { if (n >= 2) print 2 * t[0] - t[1], t[0] }' "$bench/workload.log") || true
idle_from=$(awk '$1 == "FIGURE" && $2 == "idle_from_ns" { print $3 }' "$bench/idle.log")
idle_to=$(awk '$1 == "FIGURE" && $2 == "idle_to_ns" { print $3 }' "$bench/idle.log")
for value in "${load_from:-}" "${load_to:-}" "$idle_from" "$idle_to"; do
    [ -n "$value" ] || fail "a window is missing from the bench logs"
done
echo "full load $load_from to $load_to ns, idle $idle_from to $idle_to ns"

# Activity
for state in workload idle; do
    if [ $state = workload ]; then from=$load_from; to=$load_to; else from=$idle_from; to=$idle_to; fi
    rm -f "$bench/$state.vcd" "$bench/$state.activity"
    "$bench/obj/sim" +test=$state +period_ns=$period_ns +dump_from_ns="$from" +dump_to_ns="$to" \
        +vcd="$bench/$state.vcd" > "$bench/${state}_trace.log" 2>&1 || fail "the $state trace run failed"
    python3 scripts/idle_power.py "$bench/$state.vcd" --to-ns "$to" --out "$bench/$state.activity" ||
        fail "$bench/$state.vcd gives no activity"
done

# Power
# The two states of a corner run side by side on half the threads each.
half=$(( THREADS > 1 ? THREADS / 2 : 1 ))
for corner in $corners; do
    spef_name=SPEF_$corner
    pids=()
    for state in workload idle; do
        rm -f "$out/${state}_$corner.txt"
        DATABASE=$database CORNER=$corner SPEF=${!spef_name:-} VCD=$bench/$state.vcd \
        ACTIVITY=$bench/$state.activity REPORT=$out/${state}_$corner.txt THREADS=$half \
            openroad -no_init -no_splash -exit -log "$out/${state}_$corner.log" scripts/power/idle_power.tcl \
            > "$out/${state}_$corner.out" 2>&1 &
        pids+=($!)
    done
    for index in 0 1; do
        wait "${pids[$index]}" || true
    done
    for state in workload idle; do
        report=$out/${state}_$corner.txt
        if [ ! -f "$report" ] || [ "$(tail -n 1 "$report")" != "## end" ]; then
            grep -m 3 -E '^\[ERROR|^Error' "$out/${state}_$corner.out" || true
            fail "the $state run at $corner did not finish (see $out/${state}_$corner.out)"
        fi
    done
done

# Idle share of full load
for corner in $corners; do
    awk -v corner="$corner" -v load_file="$out/workload_$corner.txt" '
        FNR == 1 { state = (FILENAME == load_file) ? "load" : "idle" }
        FNR == 1 && state == "load" { source = substr($0, index($0, "parasitics: ") + 12) }
        /^## / { table = substr($0, 4); next }
        /^#/ || $1 == "branch" { next }
        NF != 6 || $6 !~ /^[0-9.]+$/ { next }
        table == "propagated activity" { p[state, $1] = $6; found++ }
        table == "one transition per cycle at most" { c[state, $1] = $6; found++ }
        END {
            split("clk_lane fec_encoder fec_lane smp pclk top", cells, " ")
            for (i = 1; i <= 6; i++) {
                b = cells[i]
                if (!((("load", b) in p) && (("idle", b) in p) && (("load", b) in c) && (("idle", b) in c))) exit 2
            }
            if (!((("load", "macro") in c) && (("idle", "macro") in c)) || found != 28) exit 2
            printf "%s corner (parasitics: %s)\n", corner, source
            printf "standard cells in mW, one transition per cycle at most (propagated in parentheses)\n"
            printf "  %-16s %9s %9s %21s\n", "branch", "load", "idle", "(load, idle)"
            for (i = 1; i <= 6; i++) {
                b = cells[i]
                printf "  %-16s %9.3f %9.3f    (%8.3f, %8.3f)\n", b, c["load", b], c["idle", b], p["load", b], p["idle", b]
                pl += p["load", b]; pi += p["idle", b]; cl += c["load", b]; ci += c["idle", b]
            }
            printf "  %-16s %9.3f %9.3f    (%8.3f, %8.3f)\n", "standard cells", cl, ci, pl, pi
            printf "  %-16s %9.3f %9.3f    estimate, not in the share\n", "FIFO macros", c["load", "macro"], c["idle", "macro"]
            if (cl <= 0) exit 2
            printf "share %s %.4f %.4f %.4f\n", corner, cl, ci, 100 * ci / cl
        }' "$out/workload_$corner.txt" "$out/idle_$corner.txt" > "$out/summary_$corner.txt" ||
        fail "the reports of $corner are incomplete or unparsed"
    grep -v '^share ' "$out/summary_$corner.txt"
done

# Verdict
sed -n '1s/^# /judged run: /p' "$out/workload_$judged.txt"
echo "FIFO macro figures come from the typical-only SRAM model at every corner and are left out of the share."
echo "The standard-cell figures depend on that model only through the loads and slews at the macro pins."
echo "The share holds every cell output that the RTL does not set to one transition per cycle of its clock."
echo "The figures in parentheses add the toggles of every XOR input, glitches that a zero-delay simulation never makes."
printf '%-8s %10s %10s %8s\n' corner load_mw idle_mw share
for corner in $corners; do
    awk '$1 == "share" { printf "%-8s %10.3f %10.3f %7.2f%%\n", $2, $3, $4, $5 }' "$out/summary_$corner.txt"
done
echo "The limit is judged at $judged (0.63 V, 100 C), the hot corner, because the handle's thermal budget binds when the handle is hot, and there the leakage that idle does not stop weighs most."
stage=$(head -n 1 "$out/workload_$judged.txt" | awk -F', ' '{ print $3 ", " $4 }')
share=$(awk '$1 == "share" { print $5 }' "$out/summary_$judged.txt")
[ -n "$share" ] || fail "no share at $judged"
if awk -v share="$share" -v limit="$limit" 'BEGIN { exit !(share <= limit) }'; then
    printf 'IDLE POWER PASS: %.2f%% at %s (limit %s%%), %s (%s)\n' "$share" "$judged" "$limit" "$database" "$stage"
else
    printf 'IDLE POWER FAIL: %.2f%% at %s (limit %s%%), %s (%s)\n' "$share" "$judged" "$limit" "$database" "$stage"
    exit 1
fi
