"""Holds every wire outside the ECO to the edited database after the ECO's routing.

Usage: held_wires.py EDITED.def ROUTED.def NETS PATCHED

Both DEFs are written from the databases by flow/scripts/write_def.tcl. The
comparison reads every wiring statement of every net: segments, vias and the
router's patch rectangles (RECT), in any order. NETS names the ECO's nets,
one a line: each must be routed in ROUTED. Every other net, special nets
included, must keep the same connections and the same wiring, with one
exception: a net that PATCHED names may gain patch rectangles, and nothing
else. PATCHED holds one net name a line after '#' comment lines; a name in it
that gains no patch fails the check, as does a name that is missing.
"""

import re
import sys

WIRING = re.compile(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+")


class DefError(Exception):
    pass


def sections(path):
    """Each net of the NETS and SPECIALNETS sections as (connections, wiring)."""
    nets = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    name = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = " ".join(raw.split())
            if section is None:
                match = re.match(r"^(NETS|SPECIALNETS) \d+ ;$", line)
                if match:
                    section = match.group(1)
                continue
            if line == "END " + section:
                if name is not None:
                    raise DefError("%s:%d: net %s has no closing ';'" % (path, number, name))
                section = None
                continue
            if name is None:
                if not line.startswith("- "):
                    raise DefError("%s:%d: unparsed line in %s: %s" % (path, number, section, line))
                name = line.split()[1]
                if name in nets[section]:
                    raise DefError("%s:%d: net %s appears twice" % (path, number, name))
                connections, wiring = [], []
                nets[section][name] = (connections, wiring)
                line = line[2 + len(name):].strip()
            end = line.endswith(";")
            if end:
                line = line[:-1].strip()
            if WIRING.match(line):
                wiring.append(WIRING.sub("", line))
            elif line:
                connections.append(line)
            if end:
                name = None
    if section is not None:
        raise DefError("%s: section %s has no end" % (path, section))
    if not nets["NETS"]:
        raise DefError("%s: no NETS section" % path)
    return nets


def names_in(path, comments):
    found = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or (comments and line.startswith("#")):
                continue
            found.append(line)
    return found


def is_patch(statement):
    return re.match(r"^\S+ \( -?\d+ -?\d+ \) RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)$", statement) is not None


def compare(edited, routed, eco_nets, patched):
    """Returns (failures, counts)."""
    failures = []
    counts = {"held": 0, "special": 0, "patched": 0, "routed": 0}
    for section in ("NETS", "SPECIALNETS"):
        before, after = edited[section], routed[section]
        for name in sorted(set(after) - set(before)):
            if section == "NETS" and name in eco_nets:
                continue
            failures.append("%s: new net %s" % (section, name))
        for name, (connections, wiring) in sorted(before.items()):
            if name not in after:
                failures.append("%s: net %s is missing" % (section, name))
                continue
            new_connections, new_wiring = after[name]
            if section == "NETS" and name in eco_nets:
                continue
            if " ".join(connections) != " ".join(new_connections):
                failures.append("%s: net %s changed its connections" % (section, name))
                continue
            old, new = sorted(wiring), sorted(new_wiring)
            if old == new:
                counts["special" if section == "SPECIALNETS" else "held"] += 1
                continue
            remaining = list(new)
            lost = []
            for statement in old:
                if statement in remaining:
                    remaining.remove(statement)
                else:
                    lost.append(statement)
            if section == "NETS" and name in patched and not lost and all(map(is_patch, remaining)):
                counts["patched"] += 1
                patched[name] = remaining
                continue
            failures.append("%s: net %s changed: %d statements lost, %d added (first: %s)"
                            % (section, name, len(lost), len(remaining), (lost + remaining)[0]))
    for name in sorted(eco_nets):
        if name not in routed["NETS"]:
            failures.append("ECO net %s is missing" % name)
        elif not routed["NETS"][name][1]:
            failures.append("ECO net %s is not routed" % name)
        else:
            counts["routed"] += 1
    for name, added in sorted(patched.items()):
        if added is None:
            failures.append("listed net %s gained no patch (the list names a change that is not there)" % name)
    return failures, counts


def main(edited_path, routed_path, nets_path, patched_path):
    try:
        eco_nets = set(names_in(nets_path, comments=False))
        patched = {name: None for name in names_in(patched_path, comments=True)}
        if not eco_nets:
            raise DefError("%s names no net" % nets_path)
        edited = sections(edited_path)
        routed = sections(routed_path)
    except (OSError, DefError) as error:
        print("held wires: FAIL, %s" % error)
        return 1
    failures, counts = compare(edited, routed, eco_nets, patched)
    for name, added in sorted(patched.items()):
        if added:
            print("patched (listed): %s gained %s" % (name, "; ".join(added)))
    if failures:
        print("held wires: FAIL, %d problems" % len(failures))
        for failure in failures[:20]:
            print("  " + failure)
        return 1
    print("held wires: PASS, %d nets unchanged, %d special nets unchanged, %d listed nets gained only"
          " patches, %d ECO nets routed" % (counts["held"], counts["special"], counts["patched"],
                                             counts["routed"]))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
