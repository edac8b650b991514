#!/usr/bin/env bash
# Every bench run of design.json at another channel count, on a copy of the RTL
# Usage: scripts/bench_channels.sh CHANNELS (SOURCE names the source tree, build/r22/src by default)
set -euo pipefail
cd "$(dirname "$0")/.."

channels=${1:?usage: bench_channels.sh CHANNELS}
source_tree=$(realpath "${SOURCE:-build/r22/src}")
out=$(realpath -m "build/bench_channels/c$channels")

give_up() {
    echo "$1"
    echo "CHANNELS $channels FAIL"
    exit 1
}

[[ $channels =~ ^[0-9]+$ ]] || give_up "bench_channels: $channels is not a channel count"
for tool in verilator python3 timeout make; do
    command -v "$tool" > /dev/null || give_up "bench_channels: $tool is not installed"
done
[ -f "$source_tree/design.json" ] || give_up "bench_channels: $source_tree has no design.json"

# RTL copy with the new default
rm -rf "$out"
mkdir -p "$out/logs"
cp -r "$source_tree/rtl" "$out/rtl"
top_file=$out/rtl/royston_ser.sv
pattern='^( *parameter int CHANNELS_PER_GROUP = )[0-9]+'
[ "$(grep -cE "$pattern" "$top_file")" = 1 ] || give_up "bench_channels: no single CHANNELS_PER_GROUP default in royston_ser.sv"
sed -i -E "s/$pattern/\1$channels/" "$top_file"
grep -qE "^ *parameter int CHANNELS_PER_GROUP = $channels\$" "$top_file" \
    || give_up "bench_channels: CHANNELS_PER_GROUP was not set to $channels"

# Sources, runs and clock period from the tree's design.json
python3 - "$source_tree/design.json" "$out" <<'PY'
import json
import sys

design = json.load(open(sys.argv[1]))
out = sys.argv[2]
bench = design["bench"]
with open(out + "/sources.txt", "w") as sources:
    for path in design["files"]:
        sources.write(out + "/" + path + "\n")
    for path in bench["files"]:
        sources.write(sys.argv[1].rsplit("/", 1)[0] + "/" + path + "\n")
with open(out + "/runs.txt", "w") as runs:
    for plusargs in bench["plusargs"]:
        runs.write(plusargs + "\n")
with open(out + "/settings.txt", "w") as settings:
    settings.write("%s %s %s\n" % (bench["top"], bench.get("timescale", "1ns/1ps"), design["clocks"][0]["period_ns"]))
PY
read -r bench_top timescale period_ns < "$out/settings.txt"

# Build
if ! timeout 900 verilator --binary --timing -j 8 --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module "$bench_top" --Mdir "$out/obj" -o bench \
        "$out/rtl/models/fakeregfile_64x64.sv" $(cat "$out/sources.txt") > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    give_up "bench_channels: the bench does not build (log in $out/build.log)"
fi

# Runs, from the source tree, which holds tests/cases
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$out/logs/run.$name.log
    status=0
    (cd "$source_tree" && timeout 300 "$out/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period_ns" < /dev/null) \
        > "$log" 2>&1 || status=$?
    last=$(grep -v -e '^- ' -e '^ *$' "$log" | tail -1)
    cpu=$(grep -o 'cpu [0-9.]* s' "$log" | tail -1 || true)
    if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'Assertion failed' -e '%Error' "$log"; then
        echo "PASS $name (${cpu:-no cpu line})"
    else
        failed=1
        [ "$status" = 124 ] && last="time-out after 300 s"
        echo "FAIL $name: $last"
        grep -m 3 -e 'BENCH ERROR' -e 'Assertion failed' -e '%Error' "$log" | sed 's/^/    /' || true
    fi
done < "$out/runs.txt"

if [ "$failed" = 0 ]; then
    echo "CHANNELS $channels PASS"
else
    echo "CHANNELS $channels FAIL"
    exit 1
fi
