#!/usr/bin/env python3
"""Standard-cell power of a sign-off run's power report (instances.tsv) by unit, clock tree net and flavour"""
import argparse
import collections
import csv
import re
import sys

TREE_PREFIX = re.compile(r"^clkbuf_(?:leaf_\d+_|regs_\d+_|\d+(?:_\d+)*_(?:_f_|leaf_)?)?")


def unit_of(name, cell):
    if cell.startswith("fakeregfile"):
        return "(SRAM macros)"
    if re.match(r"^hold\d+$", name):
        return "(hold buffers)"
    if name.startswith("clkbuf") or name.startswith("clock_"):
        return "(clock tree)"
    parts = name.split("/")
    if len(parts) == 1 or not re.match(r"^[ug]_", parts[0]):
        return "(top level)"
    unit = re.sub(r"\[\d+\]", "", parts[0])
    if unit == "u_rs_encoder_pair" and len(parts) > 2:
        unit += "/" + parts[1]
    return unit


def tree_net_of(name):
    if name.startswith("clock_"):
        return re.sub(r"_\d+$", "", name)
    return re.sub(r"\[\d+\]", "[]", TREE_PREFIX.sub("", name))


def table(title, column, rows, out):
    out.write(f"## {title}\n")
    out.write(f"{column:<48} {'cells':>7} {'internal_mw':>12} {'switching_mw':>13} {'leakage_mw':>11} {'total_mw':>9}\n")
    for key, (count, internal, switching, leakage) in sorted(rows.items(), key=lambda item: -sum(item[1][1:])):
        out.write(f"{key:<48} {count:>7d} {1e3 * internal:>12.4f} {1e3 * switching:>13.4f} "
                  f"{1e3 * leakage:>11.4f} {1e3 * (internal + switching + leakage):>9.4f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="build/signoff/NAME/power/instances.tsv")
    arguments = parser.parse_args()

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    trees = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    flavours = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total = [0, 0.0, 0.0, 0.0]
    try:
        with open(arguments.instances) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w"}
            if not reader.fieldnames or not expected <= set(reader.fieldnames):
                sys.exit(f"{arguments.instances}: not a power report with columns {sorted(expected)}")
            for row in reader:
                name, cell = row["instance"], row["cell"]
                figures = [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])]
                unit = unit_of(name, cell)
                for bucket in [units[unit]] + ([total] if unit != "(SRAM macros)" else []):
                    bucket[0] += 1
                    for index in range(3):
                        bucket[index + 1] += figures[index]
                if unit == "(clock tree)" or "/u_icg" in name or "/u_mux" in name:
                    bucket = trees[tree_net_of(name) if unit == "(clock tree)" else "gate " + re.sub(r"\[\d+\]", "[]", name)]
                    bucket[0] += 1
                    for index in range(3):
                        bucket[index + 1] += figures[index]
                match = re.search(r"_(R|L|SL)$", cell)
                if unit != "(SRAM macros)" and match:
                    bucket = flavours[match.group(1)]
                    bucket[0] += 1
                    for index in range(3):
                        bucket[index + 1] += figures[index]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{arguments.instances}: {error}")
    if total[0] == 0:
        sys.exit(f"{arguments.instances}: no standard cells")

    out = sys.stdout
    out.write(f"# {arguments.instances}\n")
    out.write(f"standard cells {1e3 * sum(total[1:]):.3f} mW (internal {1e3 * total[1]:.3f}, "
              f"switching {1e3 * total[2]:.3f}, leakage {1e3 * total[3]:.4f})\n")
    table("units", "unit", units, out)
    table("clock tree by net and gate", "net or gate", trees, out)
    table("threshold flavours, standard cells", "flavour", flavours, out)


if __name__ == "__main__":
    main()
