"""SLVT share of the standard cells in a database, against the specification's 28%.

Usage: openroad -python scripts/check_slvt.py DATABASE.odb [LIMIT_PERCENT]
"""
import os
import sys

import odb



def leave(status, message=None):
    # openroad's Python prints a traceback for SystemExit, so leave directly
    if message:
        print(message)
    sys.stdout.flush()
    os._exit(status)


if len(sys.argv) < 2 or not os.path.isfile(sys.argv[1]):
    leave(1, "FAIL  SLVT share: usage check_slvt.py DATABASE.odb [LIMIT_PERCENT], with an existing database")
path = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 28.0

database = odb.dbDatabase.create()
odb.read_db(database, path)
chip = database.getChip()
if chip is None:
    leave(1, f"FAIL  SLVT share: {path} holds no design")
block = chip.getBlock()

# Taps, end caps and fillers have no threshold flavour worth counting
counts = {"R": 0, "L": 0, "SL": 0}
skipped = 0
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE",
                                                 "ENDCAP_POST", "CORE_ANTENNACELL"):
        skipped += 1
        continue
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        skipped += 1
        continue
    flavour = name.rsplit("_", 1)[-1]
    if flavour not in counts:
        unknown.append(name)
        continue
    counts[flavour] += 1

if unknown:
    leave(1, f"FAIL  SLVT share: {len(unknown)} cells of no known flavour, such as {unknown[0]}")
total = sum(counts.values())
if total == 0:
    leave(1, "FAIL  SLVT share: no standard cells found")
share = 100.0 * counts["SL"] / total
print(f"cells: {total} (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}), {skipped} taps, fillers and macros left out")
passed = share <= limit
print(f"{'PASS' if passed else 'FAIL'}  SLVT share: {share:.1f}% of cells, limit {limit:g}%")
leave(0 if passed else 1)
