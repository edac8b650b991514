"""Holds the rebuilt 1.0 database to run 12's figures before the ECO touches it.

Usage: check_base.py REPORT_JSON CLOCK_REPORT_SS IDLE_SUMMARY_SS
The ECO's frozen check compares with this rebuild, so the rebuild must be the released database:
any figure that differs from run 12 (runs/12-closure-rebuild.rst) stops the ECO.
"""

import json
import re
import sys

# Run 12, as signed off
RUN_12 = {
    "synth_cells": 39357,
    "logic_cells": 36882,
    "registers": 6292,
    "placed_cells": 44397,
    "cell_area_um2": 6816.67488,
    "setup_slack_func_SS_ns": 0.022678,
    "hold_slack_func_SS_ns": 0.011833,
    "setup_slack_func_TT_ns": 0.263191,
    "hold_slack_func_TT_ns": 0.013458,
    "setup_slack_func_FF_ns": 0.321481,
    "hold_slack_func_FF_ns": 0.003163,
    "setup_slack_shift_SS_ns": 6.148949,
    "hold_slack_shift_SS_ns": 0.023564,
    "setup_slack_shift_TT_ns": 6.311166,
    "hold_slack_shift_TT_ns": 0.018959,
    "setup_slack_shift_FF_ns": 6.401831,
    "hold_slack_shift_FF_ns": 0.003163,
}
RUN_12_CLOCKS = {
    "clk_lane insertion": 339.8, "clk_lane skew": 26.9,
    "clk_fec insertion": 406.2, "clk_fec skew": 69.1,
    "clk_smp insertion": 411.7, "clk_smp skew": 65.5,
}
RUN_12_IDLE_PCT = 14.4495


def main(report_path, clock_path, idle_path):
    lines = []
    failures = 0

    def compare(name, measured, expected, digits):
        nonlocal failures
        same = measured is not None and round(measured, digits) == round(expected, digits)
        failures += not same
        lines.append("%-4s  %-28s %14s  run 12: %s" % ("PASS" if same else "FAIL", name, measured, expected))

    figures = json.load(open(report_path))["figures"]
    for name, expected in RUN_12.items():
        compare(name, figures.get(name), expected, 6)

    clocks = {}
    for line in open(clock_path):
        found = re.match(r"(PASS|FAIL)\s+(clk_\w+ (insertion|skew)): ([0-9.]+) ps", line)
        if found:
            clocks[found.group(2)] = float(found.group(4))
    for name, expected in RUN_12_CLOCKS.items():
        compare(name + " (ps, SS)", clocks.get(name), expected, 1)

    idle = None
    for line in open(idle_path):
        if line.startswith("share SS "):
            idle = float(line.split()[4])
    compare("idle share (%, SS)", idle, RUN_12_IDLE_PCT, 4)

    print("\n".join(lines))
    if failures:
        print("BASE CHECK FAIL: %d figures differ from run 12" % failures)
        return 1
    print("BASE CHECK PASS: %d figures equal to run 12's" % len(lines))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
