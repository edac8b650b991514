"""Fingerprints of a final layout: the DEF's placed components and every GDS layer.

    fingerprint.py DEF GDS                    print the fingerprints
    fingerprint.py DEF GDS --against FILE     compare with FILE, exit 1 on any difference
    fingerprint.py DEF GDS --masks FILE       name the layers that differ from FILE, exit 0

A layer's fingerprint covers the top cell's own shapes on it and, for every
instance whose cell has shapes on it, the cell's shapes with the instance's
placement. A change of metal therefore changes only its own layer and the
via layers it uses, while a moved, added or swapped cell changes every layer
that the cell draws.
"""

import hashlib
import sys

import klayout.db as kdb


def components(def_path):
    text = open(def_path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit("fingerprint: %s has no COMPONENTS section" % def_path)
    body = text[text.find(";", start) + 1:end]
    statements = sorted(" ".join(statement.split()) for statement in body.split(";") if statement.strip())
    if not statements:
        sys.exit("fingerprint: %s has no components" % def_path)
    digest = hashlib.sha256("\n".join(statements).encode()).hexdigest()
    return {"components": (len(statements), digest)}


def shape_lines(cell, layer):
    lines = []
    for shape in cell.shapes(layer).each():
        lines.append(str(shape))
    return sorted(lines)


def layers(gds_path):
    layout = kdb.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("fingerprint: %s has %d top cells" % (gds_path, len(tops)))
    top = tops[0]
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)

        # Each cell's shapes on the layer, with those of its own children
        cell_digest = {}
        for cell_index in top.called_cells():
            cell = layout.cell(cell_index)
            if cell.bbox_per_layer(index).empty():
                continue
            iterator = cell.begin_shapes_rec(index)
            lines = []
            while not iterator.at_end():
                lines.append("%s @ %s" % (iterator.shape(), iterator.trans()))
                iterator.next()
            cell_digest[cell_index] = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()

        lines = shape_lines(top, index)
        count = len(lines)
        placed = []
        for instance in top.each_inst():
            digest = cell_digest.get(instance.cell_index)
            if digest is None:
                continue
            if instance.is_regular_array():
                placed.append("%s %s array %s %s %d %d" % (digest, instance.cplx_trans, instance.a, instance.b,
                                                         instance.na, instance.nb))
            else:
                placed.append("%s %s" % (digest, instance.cplx_trans))
        placed.sort()
        count += len(placed)
        if count == 0:
            continue
        digest = hashlib.sha256(("\n".join(lines) + "\n--\n" + "\n".join(placed)).encode()).hexdigest()
        result["layer %d/%d" % (info.layer, info.datatype)] = (count, digest)
    if not result:
        sys.exit("fingerprint: %s has no shapes" % gds_path)
    return result


def read_file(path):
    entries = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 3:
            sys.exit("fingerprint: unreadable line in %s: %s" % (path, line))
        entries[" ".join(words[:-2])] = (int(words[-2]), words[-1])
    if "components" not in entries:
        sys.exit("fingerprint: %s holds no components line" % path)
    return entries


def main(arguments):
    if len(arguments) not in (2, 4) or (len(arguments) == 4 and arguments[2] not in ("--against", "--masks")):
        sys.exit(__doc__)
    found = components(arguments[0])
    found.update(layers(arguments[1]))
    if len(arguments) == 2:
        for key in sorted(found, key=lambda k: (k != "components", k)):
            print("%-20s %9d %s" % (key, found[key][0], found[key][1]))
        return 0

    reference = read_file(arguments[3])
    differ = sorted(key for key in set(found) | set(reference) if found.get(key) != reference.get(key))
    if arguments[2] == "--masks":
        for key in differ:
            before = reference.get(key, (0, "-"))[0]
            after = found.get(key, (0, "-"))[0]
            print("changed %-20s %9d -> %d" % (key, before, after))
        print("fingerprint: %d of %d entries changed" % (len(differ), len(set(found) | set(reference))))
        return 0
    for key in differ:
        print("DIFF  %-20s %s -> %s" % (key, reference.get(key, "missing"), found.get(key, "missing")))
    if differ:
        print("FINGERPRINT FAIL: %d of %d entries differ from %s" % (len(differ), len(reference), arguments[3]))
        return 1
    print("FINGERPRINT PASS: %d entries equal to %s" % (len(reference), arguments[3]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
