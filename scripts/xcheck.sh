#!/usr/bin/env bash
# Four-state reset simulation in Icarus; with --fault, a copy of the RTL loses the scrambler reset.
# SOURCE names another source tree (a patched copy).
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
rtl_root=${SOURCE:-.}
if [ "${1:-}" = "--fault" ]; then
    out=build/xcheck_fault
    rtl_root=$out/copy
    rm -rf "$rtl_root"
    mkdir -p "$rtl_root"
    cp -r "${SOURCE:-.}/rtl" "${SOURCE:-.}/design.json" "$rtl_root/"
    sed -i 's/scrambler <= SEED;/scrambler <= scrambler;/' "$rtl_root/rtl/lane_tx.sv"
    if cmp -s "${SOURCE:-.}/rtl/lane_tx.sv" "$rtl_root/rtl/lane_tx.sv"; then
        echo "fault not planted: the scrambler reset line was not found"
        exit 1
    fi
fi
mkdir -p "$out"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$rtl_root/design.json")
sources=""
for file in $files; do
    sources="$sources $rtl_root/$file"
done

# Concurrent assertions are left to Verilator; Icarus reads the rest
iverilog -g2012 -gsupported-assertions -o "$out/reset_x.vvp" -s reset_x_tb \
    "${SOURCE:-.}/tests/xcheck/reset_x_tb.sv" $sources "$rtl_root/rtl/models/fakeregfile_64x64.sv" \
    2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
timeout 300 vvp -n "$out/reset_x.vvp" | tee "$out/sim.log"
grep -q '^X-CHECK PASS$' "$out/sim.log"
