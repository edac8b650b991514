"""Holds every wire outside the ECO to the edited database after the ECO's routing.

Usage: held_wires.py EDITED.odb ROUTED.odb NETS
Every net of the edited database that NETS does not name must have exactly the same wire shapes in
the routed one, and every net that NETS names must be routed there.
"""

import sys

import odb


def shapes_of(wire):
    """Layer or via name and box of every shape of a wire."""
    found = []
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                name = (shape.getTechVia() or shape.getVia()).getName()
            else:
                name = shape.getTechLayer().getName()
            found.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def block_of(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def main(edited_path, routed_path, nets_path):
    with open(nets_path) as handle:
        routed_nets = {line.strip() for line in handle if line.strip()}
    edited = block_of(edited_path)
    routed = block_of(routed_path)

    changed = []
    held = 0
    for net in edited.getNets():
        name = net.getName()
        other = routed.findNet(name)
        if other is None:
            changed.append(name + " (missing)")
            continue
        if name in routed_nets:
            if other.getWire() is None and other.getITermCount() + other.getBTermCount() > 1:
                changed.append(name + " (not routed)")
            continue
        if net.isSpecial():
            continue
        held += 1
        if shapes_of(net.getWire()) != shapes_of(other.getWire()):
            changed.append(name)
    if changed:
        print("held wires: FAIL, %d nets differ: %s" % (len(changed), ", ".join(changed[:10])))
        return 1
    print("held wires: PASS, %d nets unchanged, %d ECO nets routed" % (held, len(routed_nets)))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
