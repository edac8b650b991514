#!/usr/bin/env python3
"""A macro's pins and die, from its LEF or footprint table, held to a committed footprint table."""

import argparse
import itertools
import sys
from decimal import Decimal

from footprint_table import GENERATED, FootprintError, pin_order, read_lef, read_table, shape_text

# Outline fixed at RTL freeze
DIE = (Decimal("156.816"), Decimal("99.630"))


def load(path):
    try:
        with open(path) as source:
            first = source.readline()
    except (OSError, UnicodeDecodeError) as error:
        raise FootprintError("cannot read %s: %s" % (path, error))
    if first.startswith(GENERATED):
        return read_table(path)
    return read_lef(path)


def die_text(size):
    return "%s x %s" % size


def shapes_text(shapes):
    return "; ".join(shape_text(shape) for shape in shapes) or "none"


def pin_text(pin):
    shapes = [shape for port in pin.ports for shape in port]
    return "%s %s %s" % (pin.direction, pin.use, shapes_text(shapes))


def compare_pin(old, new):
    differences = []
    if old.direction != new.direction:
        differences.append(("direction", old.direction, new.direction))
    if old.use != new.use:
        differences.append(("use", old.use, new.use))

    old_layers = sorted({shape[0] for port in old.ports for shape in port})
    new_layers = sorted({shape[0] for port in new.ports for shape in port})
    if old_layers != new_layers:
        differences.append(("layers", " ".join(old_layers), " ".join(new_layers)))

    if len(old.ports) != len(new.ports):
        differences.append(("ports", len(old.ports), len(new.ports)))
    single = len(old.ports) == len(new.ports) == 1
    for number, (old_port, new_port) in enumerate(itertools.zip_longest(old.ports, new.ports, fillvalue=[]), 1):
        gone = [shape for shape in old_port if shape not in new_port]
        added = [shape for shape in new_port if shape not in old_port]
        if gone or added:
            what = "shape" if single else "port %d shape" % number
            differences.append((what, shapes_text(gone), shapes_text(added)))
    return differences


def compare(new, reference):
    differences = []
    if new.macro != reference.macro:
        differences.append(("macro", "name", reference.macro, new.macro))
    if new.size != reference.size:
        differences.append(("die", "size", die_text(reference.size), die_text(new.size)))
    if new.size != DIE:
        differences.append(("die", "size against the fixed outline", die_text(DIE), die_text(new.size)))
    if reference.size != DIE:
        differences.append(("die", "reference size against the fixed outline", die_text(DIE),
                            die_text(reference.size)))

    for name in sorted(set(reference.pins) | set(new.pins), key=pin_order):
        old = reference.pins.get(name)
        pin = new.pins.get(name)
        if pin is None:
            differences.append((name, "missing", pin_text(old), "none"))
        elif old is None:
            differences.append((name, "added", "none", pin_text(pin)))
        else:
            differences.extend((name,) + difference for difference in compare_pin(old, pin))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="LEF or footprint table")
    parser.add_argument("reference", help="committed footprint table")
    arguments = parser.parse_args()

    try:
        reference = read_table(arguments.reference)
        new = load(arguments.new)
    except FootprintError as error:
        print("FOOTPRINT FAIL: %s" % error)
        return 1

    differences = compare(new, reference)
    for name, what, old, changed in differences:
        print("DIFF  %s %s: old %s, new %s" % (name, what, old, changed))
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print("FOOTPRINT FAIL: %d difference%s from %s" % (len(differences), plural, arguments.reference))
        return 1
    print("FOOTPRINT PASS: %d pins equal to %s" % (len(reference.pins), arguments.reference))
    return 0


if __name__ == "__main__":
    sys.exit(main())
