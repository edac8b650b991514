"""Routes the ECO's nets with every other wire held, and copies their wires into the edited database.

The stock router reroutes neighbours and clock trunks whatever their wire type, so the held nets are
made special, with each of their shapes as a special wire, and written to a DEF of their own (step
"hold"). eco/route.tcl reads that DEF, where the router sees only the ECO's nets as regular nets, and
routes them. Step "copy" then copies their wires shape for shape into the edited .odb. The router
crashed in its post-processing whenever it ran inside a Python session, so it runs in Tcl.

Environment: STEP (hold or copy), DEF (edited, for hold), HELD (the DEF of held nets), ROUTED (the
router's database, for copy), DATABASE (edited, for copy), NETS (one net a line), OUT (routed .odb),
REPORTS (the router's), THREADS, LEFS (space separated, technology first).
"""

import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print("eco route: " + message)
    sys.exit(1)


step = os.environ.get("STEP")
if step not in ("hold", "copy"):
    fail("STEP is neither hold nor copy")
keys = ("DEF", "HELD", "NETS", "THREADS", "LEFS") if step == "hold" else \
    ("ROUTED", "DATABASE", "NETS", "OUT", "REPORTS")
environment = {key: os.environ.get(key) for key in keys}
for key, value in environment.items():
    if not value:
        fail("%s is not set" % key)
with open(environment["NETS"]) as handle:
    routed = [line.strip() for line in handle if line.strip()]
if not routed:
    fail("no net to route")

# Scratch database
if step == "hold":
    tech = Tech()
    for lef in environment["LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(environment["DEF"])
    design.evalTclString("set_thread_count %s" % environment["THREADS"])
    scratch = design.getBlock()
else:
    scratch_db = odb.dbDatabase.create()
    odb.read_db(scratch_db, environment["ROUTED"])
    scratch = scratch_db.getChip().getBlock()

missing = [name for name in routed if scratch.findNet(name) is None]
if missing:
    fail("nets missing from the scratch database: " + ", ".join(missing))


def hold_nets():
    """Every routed net but the ECO's becomes special, shape for shape."""
    held = 0
    shapes = 0
    routed_set = set(routed)
    for net in scratch.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if net.getName() in routed_set:
            if wire is not None:
                odb.dbWire.destroy(wire)
            continue
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                fail("net %s has pins but no wire" % net.getName())
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    box = shape.getBox()
                    odb.dbSBox.create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
                shapes += 1
        odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    print("eco route: %d nets held as %d special shapes, %d nets to route" % (held, shapes, len(routed)))
    design.evalTclString("write_def %s" % environment["HELD"])


if step == "hold":
    hold_nets()
    sys.exit(0)

# Violations left by the router
# A violation against a held net can only be cleared by routing that net again too, so its
# name goes to a list for the next attempt; a clock net is never released.
report = os.path.join(environment["REPORTS"], "eco_route_drc.rpt")
violations = 0
others = set()
with open(report) as handle:
    for line in handle:
        if line.startswith("violation type:"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:") and source[4:] not in routed:
                    others.add(source[4:])
if violations:
    clocks = sorted(name for name in others if scratch.findNet(name) is not None
                    and scratch.findNet(name).getSigType() == "CLOCK")
    with open(os.path.join(environment["REPORTS"], "eco_route_release.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(others)))
    print("eco route: %d violations, against held nets %s" % (violations, ", ".join(sorted(others)) or "none"))
    if clocks:
        fail("violations against clock nets " + ", ".join(clocks))
    sys.exit(2)

# Copy the new wires into the edited database
target_db = odb.dbDatabase.create()
odb.read_db(target_db, environment["DATABASE"])
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


def copy_via(via):
    found = target.findVia(via.getName())
    return found if found is not None else odb.dbVia.copy(target, via)


def copy_wire(source_net, target_net):
    source = source_net.getWire()
    if source is None:
        fail("net %s was not routed" % source_net.getName())
    if target_net.getWire() is not None:
        odb.dbWire.destroy(target_net.getWire())
    wire = odb.dbWire.create(target_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(
                target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(copy_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's getRect takes references, which the Python binding can't pass. A
            # patch is stored as its opcode and three operands, one offset each.
            index = decoder.getJunctionId()
            encoder.addRect(*[source.getData(index + offset) for offset in range(4)])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            found = target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName())
            encoder.addITerm(found)
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            fail("net %s has a non-default rule, which no ECO net takes" % source_net.getName())
        else:
            fail("net %s: wire opcode %d is not handled" % (source_net.getName(), opcode))
    encoder.end()


for name in routed:
    target_net = target.findNet(name)
    if target_net is None:
        fail("net %s is missing from the edited database" % name)
    copy_wire(scratch.findNet(name), target_net)


def shapes_of(net):
    """Layer or via name and box of every shape of a net's wire."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            found.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


# Every copied wire has exactly the router's shapes
for name in routed:
    if shapes_of(target.findNet(name)) != shapes_of(scratch.findNet(name)):
        fail("net %s differs from the router's wire after the copy" % name)

odb.write_db(target_db, environment["OUT"])
print("eco route: %d nets routed and copied into %s" % (len(routed), environment["OUT"]))
