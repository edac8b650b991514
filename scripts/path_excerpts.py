"""Worst setup and hold path of each mode and corner, from the sign-off run's timing reports.

Usage: python3 scripts/path_excerpts.py SIGNOFF_OUT OUTPUT RUN_NAME
"""
import re
import sys

out, output, run = sys.argv[1:]
lines = [f"Worst setup and hold paths of {run}, written by scripts/path_excerpts.py from the",
         "sign-off command's timing reports (extracted parasitics, 5% OCV). Times in ns.", ""]

for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            path = f"{out}/timing/{mode}/{corner}/{check}.rpt"
            try:
                text = open(path).read()
            except OSError:
                sys.exit(f"path excerpts: {path} is missing")
            blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
            if not blocks:
                sys.exit(f"path excerpts: {path} holds no path")
            worst = None
            for block in blocks:
                match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
                if not match:
                    sys.exit(f"path excerpts: a path in {path} has no slack line")
                slack = float(match.group(1))
                if worst is None or slack < worst[0]:
                    worst = (slack, block)
            body = worst[1].split("\n\n\n")[0].rstrip()
            lines += [f"== {mode} {corner} {check}: worst slack {worst[0]:.4f} ns of {len(blocks)} reported paths", "", body, ""]

open(output, "w").write("\n".join(lines))
print(f"path excerpts: {output} written")
