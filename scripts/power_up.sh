#!/usr/bin/env bash
# Power-up from random initial states and from a directed FIFO state, at 24 and 21 channels
# Usage: scripts/power_up.sh [--start-low] (SOURCE names the source tree, build/r22/src by default,
# and OUT the output folder)
# --start-low runs random states in which rst_n is low from time zero, with no directed states.
set -euo pipefail
cd "$(dirname "$0")/.."

source_tree=$(realpath "${SOURCE:-build/r22/src}")
bench=$(realpath tests/power_up/power_up_tb.sv)
out=$(realpath -m "${OUT:-build/power_up}")
start_plusarg=""
if [ "${1:-}" = "--start-low" ]; then
    out=$(realpath -m "${OUT:-build/power_up_start_low}")
    start_plusarg=+start_low
fi

# A fault seen in one state in 300 is missed by 6,000 states with a chance of e^-20. Each channel
# count takes its own seeds.
random_states=6000
directed_states=100
[ -n "$start_plusarg" ] && directed_states=0

give_up() {
    echo "$1"
    echo "POWER-UP FAIL"
    exit 1
}

for tool in verilator python3 timeout xargs; do
    command -v "$tool" > /dev/null || give_up "power_up: $tool is not installed"
done
[ -f "$source_tree/design.json" ] || give_up "power_up: $source_tree has no design.json"
[ -f "$source_tree/rtl/models/fakeregfile_64x64.sv" ] || give_up "power_up: $source_tree has no macro model"
[ -f "$bench" ] || give_up "power_up: $bench is missing"

rm -rf "$out"
mkdir -p "$out"
failed=0

for channels in 24 21; do
    work=$out/c$channels
    mkdir -p "$work/logs"
    started=$SECONDS

    # RTL copy with the channel count as default
    cp -r "$source_tree/rtl" "$work/rtl"
    top_file=$work/rtl/royston_ser.sv
    pattern='^( *parameter int CHANNELS_PER_GROUP = )[0-9]+'
    [ "$(grep -cE "$pattern" "$top_file")" = 1 ] || give_up "CHANNELS $channels FAIL: no single CHANNELS_PER_GROUP default in royston_ser.sv"
    sed -i -E "s/$pattern/\1$channels/" "$top_file"
    grep -qE "^ *parameter int CHANNELS_PER_GROUP = $channels\$" "$top_file" \
        || give_up "CHANNELS $channels FAIL: CHANNELS_PER_GROUP was not set to $channels"

    # Sources and clk_lane period from design.json
    python3 - "$source_tree/design.json" "$work" <<'PY'
import json
import sys

design = json.load(open(sys.argv[1]))
work = sys.argv[2]
with open(work + "/sources.txt", "w") as sources:
    for path in design["files"]:
        sources.write(work + "/" + path + "\n")
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
with open(work + "/period.txt", "w") as period:
    period.write("%s\n" % periods["clk_lane"])
PY
    read -r period_ns < "$work/period.txt"

    # Build
    # The RTL takes a 1 ps time unit, so that its assertion messages give the time to the picosecond.
    if ! timeout 900 verilator --binary --timing --assert --x-initial unique --x-assign unique -j 3 \
            --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style --top-module power_up_tb \
            --Mdir "$work/obj" -o power_up \
            "$work/rtl/models/fakeregfile_64x64.sv" $(cat "$work/sources.txt") "$bench" \
            > "$work/build.log" 2>&1; then
        tail -20 "$work/build.log"
        give_up "CHANNELS $channels FAIL: the bench does not build (log in $work/build.log)"
    fi

    # Runs, three at a time
    first_seed=1
    [ "$channels" = 21 ] && first_seed=$((random_states + 1))
    {
        seq "$first_seed" "$((first_seed + random_states - 1))" | sed 's/^/random /'
        [ "$directed_states" = 0 ] || seq 1 "$directed_states" | sed 's/^/directed /'
    } > "$work/runs.txt"
    xargs -P 3 -L 1 bash -c '
        simulator=$1 logs=$2 period=$3 start=$4 kind=$5 seed=$6
        extra=$start
        [ "$kind" = directed ] && extra=+directed
        status=0
        timeout 60 "$simulator" +verilator+rand+reset+2 +verilator+seed+$seed +lane_period_ns=$period \
            $extra < /dev/null > "$logs/$kind.$seed.log" 2>&1 || status=$?
        echo "$kind $seed $status"
    ' _ "$work/obj/power_up" "$work/logs" "$period_ns" "$start_plusarg" < "$work/runs.txt" > "$work/status.txt" 2> "$work/runs.log" \
        || give_up "CHANNELS $channels FAIL: the runs did not complete (log in $work/runs.log)"

    # Verdict per state
    if ! python3 - "$work" "$channels" "$first_seed" "$random_states" "$directed_states" "$((SECONDS - started))" <<'PY'
import os
import re
import sys

work, channels, seconds = sys.argv[1], sys.argv[2], sys.argv[6]
first_seed, random_states, directed_states = int(sys.argv[3]), int(sys.argv[4]), int(sys.argv[5])
assertion = re.compile(r"^\[(\d+)\] %Error: \S+ Assertion failed in power_up_tb\.dut\.(\S+?):")

status = {}
for line in open(work + "/status.txt"):
    kind, seed, code = line.split()
    status[(kind, int(seed))] = int(code)

runs = [("random", seed) for seed in range(first_seed, first_seed + random_states)]
runs += [("directed", seed) for seed in range(1, directed_states + 1)]
failures = []
for kind, seed in runs:
    log = "%s/logs/%s.%d.log" % (work, kind, seed)
    log_lines = open(log).read().splitlines() if os.path.exists(log) else []
    lines = [line for line in log_lines if line.strip() and not line.startswith("- ")]
    code = status.get((kind, seed))
    start = "falls" if any("rst_n falls at time zero" in line for line in lines) else "low"
    cause = None
    when = ""
    message = ""
    for line in lines:
        match = assertion.match(line)
        if match:
            cause = match.group(2).split(".")[-1]
            when = "%.3f" % (int(match.group(1)) / 1.0e6)
            message = line
            break
    if cause is None:
        bench_failure = [line for line in lines if line.startswith("RUN FAIL: ")]
        if code is None:
            cause = "never ran"
        elif code == 124:
            cause = "time-out"
        elif bench_failure:
            cause = "bench: " + bench_failure[0][len("RUN FAIL: "):]
        elif not lines or not lines[0].startswith("channels %s, %s," % (channels, kind)):
            cause = "wrong setup: " + (lines[0] if lines else "empty log")
        elif code != 0 or lines[-1] != "RUN PASS" or any("%Error" in line for line in lines):
            cause = "exit %d without its pass line" % code
    if cause is not None:
        failures.append((kind, seed, start, cause, when, message))

with open(work + "/failures.txt", "w") as table:
    table.write("kind seed rst_n time_ns cause\n")
    for kind, seed, start, cause, when, message in failures:
        table.write("%s %d %s %s %s\n" % (kind, seed, start, when or "-", cause))

if not failures:
    print("CHANNELS %s PASS: %d random and %d directed states (%s s)" % (channels, random_states, directed_states, seconds))
    sys.exit(0)

random_failed = sum(1 for failure in failures if failure[0] == "random")
directed_failed = len(failures) - random_failed
print("CHANNELS %s FAIL: %d of %d random and %d of %d directed states (%s s)"
      % (channels, random_failed, random_states, directed_failed, directed_states, seconds))
for cause in sorted(set(failure[3] for failure in failures)):
    for kind in ("random", "directed"):
        chosen = [failure for failure in failures if failure[3] == cause and failure[0] == kind]
        if chosen:
            low = sum(1 for failure in chosen if failure[2] == "low")
            print("    %s, %s, %d (%d with rst_n starting low): seeds %s"
                  % (cause, kind, len(chosen), low, " ".join(str(failure[1]) for failure in chosen)))
first = next((failure for failure in failures if failure[5]), None)
if first:
    print("    first assertion (%s seed %d, %s ns): %s" % (first[0], first[1], first[4], first[5]))
print("    every failed state with its time is in %s/failures.txt" % work)
sys.exit(1)
PY
    then
        failed=1
    fi
done

if [ "$failed" = 0 ]; then
    echo "POWER-UP PASS"
else
    echo "POWER-UP FAIL"
    exit 1
fi
