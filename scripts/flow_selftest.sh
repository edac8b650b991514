#!/usr/bin/env bash
# Plants one fault at a time in a copy of the flow's inputs and requires the
# flow's own checks to stop on it with the expected message.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${SELFTEST_BUILD:-build/flow}
# The RTL and idle power script of the release that the build holds
source_tree=${SELFTEST_SOURCE:-.}
idle_script=${SELFTEST_IDLE:-scripts/idle_power.sh}
out=build/selftest
rm -rf "$out"
mkdir -p "$out"
openroad="openroad -no_init -no_splash -exit"
export THREADS="${THREADS:-4}"
failures=0
passes=0

# expect NAME MESSAGE COMMAND...: the command must fail and print MESSAGE
expect_failure() {
    local name=$1 message=$2
    shift 2
    local log="$out/$name.log"
    if "$@" > "$log" 2>&1; then
        echo "FAIL $name: the check passed on a bad input"
        failures=$((failures + 1))
    elif grep -q -- "$message" "$log"; then
        echo "PASS $name: stopped with '$message'"
        passes=$((passes + 1))
    else
        echo "FAIL $name: failed without '$message' (see $log)"
        failures=$((failures + 1))
    fi
}

# The slow cases run side by side, each leaving its verdict line in a file
background_failure() {
    local name=$1
    ( expect_failure "$@" > "$out/$name.verdict" ) &
}

stage_copy() {
    local folder="$out/$1"
    mkdir -p "$folder"
    shift
    for file in "$@"; do cp "$build/$file" "$folder/"; done
    echo "$folder"
}

# The footprint check on the committed 1.2 table: the table equals itself, and
# a pin moved by one M4 track, a pin removed or a statement the parser does not
# know fails it. These cases need no build, so they run ahead of the check for one.
table=tests/cases/footprint_1.2.txt
footprint() { python3 scripts/check_footprint.py "$1" "$table"; }
if footprint "$table" > "$out/footprint_good.log" 2>&1 && grep -q '^FOOTPRINT PASS' "$out/footprint_good.log"; then
    echo "PASS footprint_good: the table equals itself"
    passes=$((passes + 1))
else
    echo "FAIL footprint_good: see $out/footprint_good.log"
    failures=$((failures + 1))
fi
sed '/^pin apb_paddr\[0\] /,/^pin /s/ 67\.440 0\.084 67\.464$/ 67.488 0.084 67.512/' "$table" > "$out/footprint_moved.txt"
expect_failure footprint_pin_moved "FOOTPRINT FAIL" footprint "$out/footprint_moved.txt"
sed '/^pin scan_out\[9\] /,/^pin /{/^pin scan_out\[9\] \|^  /d}' "$table" > "$out/footprint_removed.txt"
expect_failure footprint_pin_removed "FOOTPRINT FAIL" footprint "$out/footprint_removed.txt"
cat > "$out/footprint_unknown.lef" <<'LEF'
MACRO royston_ser
  SIZE 156.816 BY 99.63 ;
  PIN align_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M4 ;
        RECT 0 54.384 0.084 54.408 ;
    END
  END align_strobe
END royston_ser
LEF
expect_failure footprint_unknown_statement "is not understood" footprint "$out/footprint_unknown.lef"

for needed in "$build/synth.v" "$build/2_floorplan.odb" "$build/5_dpl.odb"; do
    if [ ! -f "$needed" ]; then
        echo "selftest: $needed is missing; build the flow first"
        exit 1
    fi
done

# A constraint that matches nothing
folder=$(stage_copy no_match synth.v)
sed 's/get_ports align_strobe/get_ports align_strob/' constraints/royston_ser_func.sdc > "$folder/func.sdc"
expect_failure sdc_no_match "matches nothing" \
    env FLOW_BUILD="$folder" SDC_FUNC="$folder/func.sdc" $openroad flow/scripts/link.tcl

# An unconstrained endpoint: the lane outputs lose their budget
folder=$(stage_copy unconstrained synth.v)
grep -v 'set_output_delay.*lane_data' constraints/royston_ser_func.sdc > "$folder/func.sdc"
expect_failure unconstrained_endpoint "unconstrained endpoints" \
    env FLOW_BUILD="$folder" SDC_FUNC="$folder/func.sdc" $openroad flow/scripts/link.tcl

# An illegal macro: one FIFO macro moved onto its neighbour
folder=$(stage_copy macro 2_floorplan.odb)
cat > "$folder/overlap.tcl" <<'TCL'
source flow/scripts/common.tcl
read_db $build/2_floorplan.odb
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
check_macros
TCL
expect_failure macro_overlap "macro placement faults" \
    env FLOW_BUILD="$folder" $openroad "$folder/overlap.tcl"

# An unconnected supply: the scan stage without its global_connect
folder=$(stage_copy supply 2_floorplan.odb)
grep -v '^global_connect$' flow/scripts/scan.tcl > "$folder/scan.tcl"
expect_failure unconnected_supply "supply pins are not connected" \
    env FLOW_BUILD="$folder" $openroad "$folder/scan.tcl"

# The floorplan check: a macro pair turned the same way
folder=$(stage_copy floorplan 2_floorplan.odb 5_dpl.odb)
cat > "$folder/flip.tcl" <<'TCL'
read_db $::env(DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(DATABASE)
TCL
DATABASE="$folder/5_dpl.odb" $openroad "$folder/flip.tcl" > "$out/flip.log" 2>&1
expect_failure floorplan_orientation "FAIL  macro orientation" \
    openroad -python -no_splash scripts/check_floorplan.py flow/royston_ser/setup.tcl \
    flow/royston_ser/floorplan.tcl "$folder/2_floorplan.odb" "$folder/5_dpl.odb"

# The floorplan check: an outline other than the one fixed at freeze
echo "set core_width 151.200" > "$folder/outline.tcl"
expect_failure floorplan_outline "FAIL  core outline" \
    openroad -python -no_splash scripts/check_floorplan.py flow/royston_ser/setup.tcl \
    flow/royston_ser/floorplan.tcl "$folder/outline.tcl" "$build/2_floorplan.odb" "$build/5_dpl.odb"

# The SLVT share check: the placed database against a limit of 0%
expect_failure slvt_share "FAIL  SLVT share" \
    openroad -python -no_splash scripts/check_slvt.py "$build/5_dpl.odb" 0

# The idle power check: the placed database at SS against a limit of 1%
expect_failure idle_power_limit "% at SS (limit 1%)" \
    env DATABASE="$build/5_dpl.odb" SOURCE="$source_tree" CORNERS=SS LIMIT_PCT=1 OUT="$out/idle_power" "$idle_script"

# The clock report: a placed database has no clock tree, so its unbuffered clock nets must fail
background_failure clock_tree_missing "FAIL  clk_fec insertion" \
    env DATABASE="$build/5_dpl.odb" CORNER=SS $openroad scripts/clock_report.tcl

# A register that is not a spare loses its clock: one encoder register's
# clock pin is cut in a copy of the placed database. The clock report and the
# interface timing (with a parasitics file of one empty net, since a placed
# database has none) must both stop on it.
folder="$out/unclocked"
mkdir -p "$folder"
cat > "$folder/cut.tcl" <<'TCL'
read_db $::env(BASE)
set cut ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_rs_encoder_pair*carry* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    set cut [$inst getName]
    break
  }
}
if {$cut eq ""} { error "selftest: no encoder register found" }
write_db $::env(OUT)
TCL
if BASE="$build/5_dpl.odb" OUT="$folder/cut.odb" $openroad "$folder/cut.tcl" > "$folder/cut.log" 2>&1; then
    background_failure clock_report_unclocked "clock report: no clock at" \
        env DATABASE="$folder/cut.odb" CORNER=SS $openroad scripts/clock_report.tcl
    background_failure interface_unclocked "interface timing: no clock at" \
        env DATABASE="$folder/cut.odb" CORNER=SS SPEF=tests/cases/no_parasitics.spef \
        REPORT="$folder/interface.rst" $openroad scripts/interface_timing.tcl
else
    echo "FAIL clock_report_unclocked: the clock pin could not be cut (see $folder/cut.log)"
    failures=$((failures + 1))
fi

# The crossing skew: the placed database against a skew limit of 1 ps
background_failure crossing_skew_limit "FAIL  clk_smp to clk_fec crossing skew" \
    env DATABASE="$build/5_dpl.odb" CORNER=SS SKEW_LIMIT=1 $openroad scripts/clock_report.tcl

# The crossing skew: the row hand-off cut from the timer by a false path
folder="$out/crossing_untimed"
mkdir -p "$folder"
cp constraints/royston_ser_func.sdc "$folder/func.sdc"
echo 'set_false_path -from [get_clocks clk_smp] -to [get_clocks clk_fec]' >> "$folder/func.sdc"
background_failure crossing_untimed "no timed path, though the netlist joins" \
    env DATABASE="$build/5_dpl.odb" CORNER=SS SDC_FUNC="$folder/func.sdc" $openroad scripts/clock_report.tcl

# The generated clock edges: clk_smp declared one clk_lane cycle late
folder="$out/clock_edges"
mkdir -p "$folder"
sed 's/-edges {1 2 9}/-edges {3 4 11}/' constraints/royston_ser_func.sdc > "$folder/func.sdc"
if cmp -s constraints/royston_ser_func.sdc "$folder/func.sdc"; then
    echo "FAIL clock_edges_shifted: the clk_smp -edges line was not found"
    failures=$((failures + 1))
else
    background_failure clock_edges_shifted "FAIL  clk_fec edges" \
        env DATABASE="$build/5_dpl.odb" SOURCE="$source_tree" SDC_FUNC="$folder/func.sdc" OUT="$folder" scripts/check_clock_edges.sh
fi

# The four-state reset check: a scrambler without its reset
expect_failure xcheck_unreset "X-CHECK FAIL" scripts/xcheck.sh --fault

# The power-up check: FIFO macro enables no longer held low in reset
folder="$out/power_up"
mkdir -p "$folder"
cp -r "$source_tree/rtl" "$source_tree/design.json" "$folder/"
sed -i 's/ & ~scan_mode & ~reset;/ \& ~scan_mode;/' "$folder/rtl/align_fifo_ram.sv"
if cmp -s "$source_tree/rtl/align_fifo_ram.sv" "$folder/rtl/align_fifo_ram.sv"; then
    echo "FAIL power_up_enables: the macro enable lines were not found"
    failures=$((failures + 1))
else
    expect_failure power_up_enables "assert_one_port_per_address, directed" \
        env SOURCE="$folder" OUT="$folder/run" scripts/power_up.sh
fi

# The model's own check: one hex digit changed in a case file
folder="$out/model"
mkdir -p "$folder/tests"
cp -r model "$folder/"
cp -r tests/cases "$folder/tests/"
sed -i '3s/^\(.\)./\1f/' "$folder/tests/cases/c24_slots.hex"
if cmp -s tests/cases/c24_slots.hex "$folder/tests/cases/c24_slots.hex"; then
    sed -i '3s/^\(.\)./\10/' "$folder/tests/cases/c24_slots.hex"
fi
expect_failure model_case_edited "FAIL" sh -c "cd $folder && python3 model/check_model.py"

# The encoder unit test: one parity bit flipped in its vectors
if [ -x build/rs/unit/rs_encoder_tb ]; then
    python3 - "$out/rs_pairs_bad.hex" <<'PY'
import sys
lines = open("tests/cases/rs_pairs.hex").read().splitlines()
for number, line in enumerate(lines):
    if line and not line.startswith("//"):
        target = number
lines[target] = lines[target][:-1] + "%x" % (int(lines[target][-1], 16) ^ 1)
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
    expect_failure rs_vector_flipped "FAIL" build/rs/unit/rs_encoder_tb +cases="$out/rs_pairs_bad.hex"
else
    echo "FAIL rs_vector_flipped: build/rs/unit/rs_encoder_tb is not built"
    failures=$((failures + 1))
fi

# The ECO's held-wires check on a hand-written DEF pair: the good pair passes,
# and each planted fault in the routed DEF fails it
cases=tests/cases/held_wires
held_wires() { python3 eco/held_wires.py "$cases/edited.def" "$1" "$cases/nets.txt" "${2:-$cases/patched.txt}"; }
if held_wires "$cases/routed.def" > "$out/held_wires_good.log" 2>&1 \
        && grep -q '^held wires: PASS' "$out/held_wires_good.log"; then
    echo "PASS held_wires_good: the good pair passes"
    passes=$((passes + 1))
else
    echo "FAIL held_wires_good: the good pair did not pass (see $out/held_wires_good.log)"
    failures=$((failures + 1))
fi
plant() { sed "$1" "$cases/routed.def" > "$out/held_$2.def"; echo "$out/held_$2.def"; }
expect_failure held_wires_moved "held_net changed" \
    held_wires "$(plant 's/ROUTED M3 ( 3000 1100 ) ( \* 2900 )/ROUTED M3 ( 3000 1100 ) ( * 3100 )/' moved)"
expect_failure held_wires_unlisted_patch "held_net changed" \
    held_wires "$(plant 's/NEW M2 ( 1000 1100 ) VIA12 ;/NEW M2 ( 1000 1100 ) VIA12\n      NEW M2 ( 1000 1100 ) RECT ( -9 -9 9 9 ) ;/' patch)"
expect_failure held_wires_listed_unpatched "gained no patch" \
    held_wires "$(plant '/RECT ( -9 -29 9 -17 )/d; s/NEW M2 ( 7000 1100 ) RECT ( -9 -9 9 9 )$/& ;/' unpatched)"
expect_failure held_wires_listed_rerouted "listed_net changed" \
    held_wires "$(plant 's/ROUTED M2 ( 5000 1100 ) ( 7000 \* )/ROUTED M2 ( 5000 1200 ) ( 7000 * )/' listed_moved)"
expect_failure held_wires_eco_unrouted "eco_net is not routed" \
    held_wires "$(plant '/ROUTED M2 ( 8000 1100 ) ( 9000 \* )/d; /NEW M2 ( 8000 1100 ) VIA12 ;/d; s/- eco_net ( u5 Y ) ( u6 A ) + USE SIGNAL$/& ;/' unrouted)"
expect_failure held_wires_strap "VDD changed" \
    held_wires "$(plant 's/( 0 2160 ) ( 10000 2160 )/( 0 2160 ) ( 9000 2160 )/' strap)"
expect_failure held_wires_truncated "has no end" \
    held_wires "$(plant '/^END NETS/,$d' truncated)"
expect_failure held_wires_no_list "No such file" \
    held_wires "$cases/routed.def" "$out/missing_list.txt"

# Layout fingerprints on a two-cell GDS: the good layout matches its own
# fingerprints, and a wire, a moved cell or a moved component fails them
cases=tests/cases/fingerprint
PYTHON_EXE=${PYTHON_EXE:-python3}
fingerprint() { $PYTHON_EXE eco/fingerprint.py "$@"; }
for variant in good extra moved; do
    $PYTHON_EXE "$cases/make_gds.py" "$out/fingerprint_$variant.gds" $variant
done
if fingerprint "$cases/placed.def" "$out/fingerprint_good.gds" > "$out/fingerprint_reference.txt" 2> "$out/fingerprint_reference.log" \
        && fingerprint "$cases/placed.def" "$out/fingerprint_good.gds" --against "$out/fingerprint_reference.txt" \
        > "$out/fingerprint_good.log" 2>&1 && grep -q '^FINGERPRINT PASS' "$out/fingerprint_good.log"; then
    echo "PASS fingerprint_good: the layout matches its own fingerprints"
    passes=$((passes + 1))
else
    echo "FAIL fingerprint_good: see $out/fingerprint_good.log"
    failures=$((failures + 1))
fi
sed 's/( 3240 1080 )/( 3294 1080 )/' "$cases/placed.def" > "$out/fingerprint_moved.def"
expect_failure fingerprint_wire "DIFF  layer 20/0" \
    fingerprint "$cases/placed.def" "$out/fingerprint_extra.gds" --against "$out/fingerprint_reference.txt"
expect_failure fingerprint_cell "DIFF  layer 7/0" \
    fingerprint "$cases/placed.def" "$out/fingerprint_moved.gds" --against "$out/fingerprint_reference.txt"
expect_failure fingerprint_component "DIFF  components" \
    fingerprint "$out/fingerprint_moved.def" "$out/fingerprint_good.gds" --against "$out/fingerprint_reference.txt"
expect_failure fingerprint_no_reference "No such file" \
    fingerprint "$cases/placed.def" "$out/fingerprint_good.gds" --against "$out/missing_fingerprints.txt"

wait
for verdict in "$out"/*.verdict; do
    cat "$verdict"
    if grep -q '^PASS' "$verdict"; then
        passes=$((passes + 1))
    else
        failures=$((failures + 1))
    fi
done

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
