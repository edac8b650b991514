"""Floorplan and scan targets of royston_ser, held against the placed database.

Usage: openroad -python scripts/check_floorplan.py SETUP.tcl FLOORPLAN.tcl FLOORPLAN.odb PLACED.odb
"""
import os
import re
import sys

import odb

*setting_files, floorplan_file, placed_file = sys.argv[1:]

# The flow's own settings, from its plain 'set name value' lines
settings = {}
for setting_file in setting_files:
    for line in open(setting_file):
        match = re.match(r"\s*set\s+(\w+)\s+([\w.]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

failures = 0


def verdict(item, passed, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


floorplan_db, floorplan = load(floorplan_file)
placed_db, placed = load(placed_file)
dbu = placed.getDbUnitsPerMicron()
tech = placed_db.getTech()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getBBox().xMin())


# Outline fixed at RTL freeze, and the starting utilization it was sized for
core = floorplan.getCoreArea()
die = floorplan.getDieArea()
margin = float(settings["core_margin"])
expected_core = (margin, margin, margin + float(settings["core_width"]), margin + float(settings["core_height"]))
expected_die = (0.0, 0.0, expected_core[2] + margin, expected_core[3] + margin)
for item, box, expected in (("core", core, expected_core), ("die", die, expected_die)):
    measured = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    verdict(f"{item} outline", all(abs(a - b) < 0.0005 for a, b in zip(measured, expected)),
            "({:.3f} {:.3f}) to ({:.3f} {:.3f}) um".format(*measured)
            + ", fixed at ({:.3f} {:.3f}) to ({:.3f} {:.3f})".format(*expected))

target = 0.53
used = sum(area(inst.getBBox()) for inst in floorplan.getInsts()
           if inst.getMaster().getType() != "CORE_WELLTAP")
utilization = used / area(core)
verdict("utilization", abs(utilization - target) <= 0.02,
        f"{100 * utilization:.1f}% of {area(core):.0f} um2 at the floorplan, target {100 * target:.0f}% +-2")

# SRAM band: N/FN pairs back to back, flush with the north core edge
core = placed.getCoreArea()
band = macros(placed)
faults = []
if len(band) != 8:
    faults.append(f"{len(band)} macros instead of 8")
for west, east in zip(band[0::2], band[1::2]):
    if west.getOrient() != "R0" or east.getOrient() != "MY":
        faults.append(f"{west.getName()} {west.getOrient()} / {east.getName()} {east.getOrient()}")
    if west.getBBox().xMax() != east.getBBox().xMin():
        faults.append(f"{west.getName()} and {east.getName()} do not abut")
for inst in band:
    gap = core.yMax() - inst.getBBox().yMax()
    if not 0 <= gap < 0.048 * dbu:
        faults.append(f"{inst.getName()} is {gap / dbu:.3f} um below the north core edge")
verdict("macro orientation", not faults,
        "; ".join(faults) or f"{len(band) // 2} pairs of N and FN, flush north")

# Keep-outs: no row and no cell within the halo around a macro
def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


halo = round(float(settings["macro_halo"]) * dbu)
faults = []
for inst in band:
    box = inst.getBBox()
    keep_out = odb.Rect(max(box.xMin() - halo, core.xMin()), box.yMin() - halo,
                        min(box.xMax() + halo, core.xMax()), box.yMax())
    faults += [f"row {row.getName()} in the halo of {inst.getName()}"
               for row in placed.getRows() if overlaps(row.getBBox(), keep_out)]
    faults += [f"{cell.getName()} in the halo of {inst.getName()}" for cell in placed.getInsts()
               if cell.isPlaced() and not cell.getMaster().isBlock() and overlaps(cell.getBBox(), keep_out)]
verdict("keep-outs", not faults,
        "; ".join(faults[:5]) or f"{settings['macro_halo']} um around every macro is free of rows and cells")

# Pin sides by prefix
die = placed.getDieArea()
sides = [("grp_", "top", "M5"), ("lane_", "bottom", "M5"), ("clk_lane", "bottom", "M5"),
         ("apb_", "left", "M4"), ("pclk", "left", "M4"), ("presetn", "left", "M4"),
         ("align_strobe", "left", "M4"), ("rst_n", "left", "M4"), ("scan_", "right", "M4")]
faults = []
counted = 0
for bterm in placed.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    rule = next((rule for rule in sides if name.startswith(rule[0])), None)
    if rule is None:
        faults.append(f"{name} has no side")
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            edge = {box.yMax() == die.yMax(): "top", box.yMin() == die.yMin(): "bottom",
                    box.xMin() == die.xMin(): "left", box.xMax() == die.xMax(): "right"}.get(True, "inside")
            if (edge, layer) != rule[1:]:
                faults.append(f"{name} on {edge} {layer}")
    counted += 1
clock_pin = placed.findBTerm("clk_lane")
if clock_pin is not None:
    centre = (die.xMin() + die.xMax()) / 2
    offset = abs(clock_pin.getBBox().xCenter() - centre)
    if offset > 0.05 * die.dx():
        faults.append(f"clk_lane {offset / dbu:.1f} um from the centre")
verdict("pin sides", not faults, "; ".join(faults[:5]) or f"{counted} signal pins on their edges and layers")

# Routing layers
min_layer, max_layer = settings["min_layer"], settings["max_layer"]
top_level = tech.findLayer(max_layer).getRoutingLevel()
faults = []
if (min_layer, max_layer) != ("M2", "M7"):
    faults.append(f"settings give {min_layer}-{max_layer}")
low, high = placed.getMinRoutingLayer(), placed.getMaxRoutingLayer()
if (low, high) != (tech.findLayer("M2").getRoutingLevel(), top_level):
    faults.append(f"database routing layers {low}-{high}")
for net in placed.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                faults.append(f"{net.getName()} strap on {layer.getName()}")
                break
for bterm in placed.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top_level:
                faults.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
supply_pins = {placed.findNet(name).getBTerms()[0].getBPins()[0].getBoxes()[0].getTechLayer().getName()
               for name in ("VDD", "VSS") if placed.findNet(name) and placed.findNet(name).getBTerms()}
if supply_pins != {max_layer}:
    faults.append(f"supply pins on {sorted(supply_pins)}")
verdict("routing layers", not faults, "; ".join(faults[:5]) or f"signals {min_layer}-{max_layer}, supply pins on {max_layer}, nothing above")

# Scan: every flop but the reset synchronizers (the only DFFASRHQN cells) and
# the spare flops (clock tied low, in 2.0's placed field) is a scan flop
plain, scan, synchronizers, spares = [], 0, 0, 0
for inst in placed.getInsts():
    master = inst.getMaster()
    if not master.isSequential() or master.isBlock() or master.getName().startswith("ICG"):
        continue
    if master.getName().startswith("SDF"):
        scan += 1
    elif master.getName().startswith("DFFASRHQN"):
        synchronizers += 1
    elif re.fullmatch(r"spare_\w+_dff", inst.getName()) and master.getName().startswith("DFFHQN"):
        spares += 1
    else:
        plain.append(f"{inst.getName()} ({master.getName()})")
verdict("scan flops", not plain and scan > 0,
        "; ".join(plain[:5]) or f"{scan} scan flops, {synchronizers} reset synchronizer flops and {spares} spare flops kept plain")

# Chains, once stitched: each scan_in port leads through buffers to a scan
# input, each flop's QN to the next scan input or to its scan_out port
def buffered_loads(net, seen=None):
    """Scan inputs and scan_out ports that a net reaches through buffers."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", iterm.getInst()))
        elif master.startswith(("BUF", "HB")):
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            found += buffered_loads(output.getNet(), seen)
    return found


def first_stage(inst):
    return re.search(r"u_sync_\w*/stage\[0\]", inst.getName().replace("\\", "")) is not None


scan_flops = {inst.getName() for inst in placed.getInsts() if inst.getMaster().getName().startswith("SDF")}
faults, on_chains, chains = [], set(), 0
for bterm in sorted(placed.getBTerms(), key=lambda term: term.getName()):
    if not bterm.getName().startswith("scan_in"):
        continue
    loads = buffered_loads(bterm.getNet())
    if not loads:
        continue
    chains += 1
    length, last = 0, None
    while True:
        if len(loads) != 1:
            faults.append(f"{bterm.getName()} chain forks or breaks after {length} flops")
            break
        kind, item = loads[0]
        if kind == "port":
            if last is not None and first_stage(last):
                faults.append(f"{bterm.getName()} chain ends on {last.getName()}")
            break
        if item.getName() in on_chains:
            faults.append(f"{item.getName()} is on two chains")
            break
        on_chains.add(item.getName())
        length += 1
        last = item
        loads = buffered_loads(item.findITerm("QN").getNet())
if chains:
    missing = len(scan_flops - on_chains)
    if missing:
        faults.append(f"{missing} scan flops on no chain")
    verdict("scan chains", chains == 16 and not faults,
            "; ".join(faults[:5]) or f"{chains} chains hold all {len(on_chains)} scan flops, none ends on a synchronizer's first stage")
else:
    print("NOTE  scan chains: not stitched yet, so not counted")

# openroad's Python prints a traceback for SystemExit, so leave directly
sys.stdout.flush()
os._exit(1 if failures else 0)
