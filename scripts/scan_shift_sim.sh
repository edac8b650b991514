#!/usr/bin/env bash
# Scan shift simulation of a stitched database: every chain, from scan_in to scan_out
# Usage: scripts/scan_shift_sim.sh DATABASE.odb CHAIN_REPORT [--fault]
# With --fault, the chain report's first length is off by one, which must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:?usage: scan_shift_sim.sh DATABASE.odb CHAIN_REPORT [--fault]}
report=${2:?usage: scan_shift_sim.sh DATABASE.odb CHAIN_REPORT [--fault]}
fault=${3:-}
out=build/scan_sim${fault:+_fault}
for needed in "$database" "$report"; do
    [ -f "$needed" ] || { echo "scan shift: $needed is missing"; exit 1; }
done
mkdir -p "$out/cells"

# Netlist without the physical-only cells
cat > "$out/netlist.tcl" <<TCL
read_db $database
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [\$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$cell getName]]} { lappend physical [\$cell getName] }
  }
}
write_verilog -remove_cells \$physical $out/netlist.v
TCL
openroad -no_init -no_splash -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1

# Cell models: the platform's RVT files, and LVT and SLVT copies with renamed modules
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_files=""
for file in "$models"/asap7sc7p5t_*.v; do
    name=$(basename "$file" .v)
    sed '/^primitive/,/^endprimitive/d' "$file" > "$out/cells/$name.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g; /^primitive/,/^endprimitive/d' "$file" > "$out/cells/${name}_L.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g; /^primitive/,/^endprimitive/d' "$file" > "$out/cells/${name}_SL.v"
    cell_files="$cell_files $out/cells/$name.v $out/cells/${name}_L.v $out/cells/${name}_SL.v"
done

# The files repeat the same primitives, which are kept once each
python3 - "$out/cells/primitives.v" "$models"/asap7sc7p5t_*.v <<'PY'
import re
import sys

seen = {}
for path in sys.argv[2:]:
    for block in re.findall(r"^primitive .*?^endprimitive", open(path).read(), re.S | re.M):
        seen.setdefault(block.split()[1], block)
open(sys.argv[1], "w").write("\n\n".join(seen.values()) + "\n")
PY
cell_files="$out/cells/primitives.v $cell_files"

# Chain lengths and inversions from the report (chain, branch, flops, scan_in, scan_out, invert)
python3 - "$report" "$out/chains.svh" "$fault" <<'PY'
import re
import sys

report, header, fault = sys.argv[1:4]
length = {}
invert = {}
for line in open(report):
    words = line.split()
    if len(words) >= 6 and words[0].isdigit():
        chain = int(words[0])
        length[chain] = int(words[2])
        invert[chain] = 1 if words[5] == "yes" else 0
if sorted(length) != list(range(16)):
    sys.exit("scan shift: the report does not list chains 0 to 15")
if fault:
    length[0] += 1
with open(header, "w") as out:
    out.write("// written by scripts/scan_shift_sim.sh from %s\n" % report)
    out.write("localparam logic [255:0] LENGTHS = {%s};\n"
              % ", ".join("16'd%d" % length[c] for c in reversed(range(16))))
    out.write("localparam logic [15:0] INVERT = 16'b%s;\n"
              % "".join(str(invert[c]) for c in reversed(range(16))))
    out.write("localparam int MAX_LENGTH = %d;\n" % max(length.values()))
PY

# Icarus, with the models' timing checks read, so that their delayed pins follow the real ones.
# Verilator races these models: a pulse crossed four flops of a chain on one edge.
iverilog -g2012 -gspecify -o "$out/scan_shift.vvp" -s scan_shift_tb -I"$out" \
    tests/scan/scan_shift_tb.sv "$out/netlist.v" rtl/models/fakeregfile_64x64.sv $cell_files \
    > "$out/build.log" 2>&1 || { grep -v "sorry: ifnone" "$out/build.log" | tail -30; exit 1; }
timeout 900 vvp -n "$out/scan_shift.vvp" | tee "$out/sim.log"
grep -q '^SCAN PASS' "$out/sim.log"
