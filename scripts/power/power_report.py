#!/usr/bin/env python3
"""Release 2.0 power figures against their targets"""
import argparse
import json
import sys

# 1.2 as run 15 measured it, and run 16 with the 2.0 scripts (tie cells held constant)
RUN15 = {"idle_mw": 3.023, "share_pct": 14.62, "workload_mw": 13.40}
RUN16 = {"idle_mw": 2.898, "share_pct": 14.10, "workload_mw": 13.40}
TARGETS = {"idle_mw": 2.65, "share_pct": 14.0, "workload_mw": 12.7}
LABELS = {
    "idle_mw": "idle standard cells at SS (mW)",
    "share_pct": "idle share at SS (%)",
    "workload_mw": "workload standard cells at TT (mW)",
}


def like_for_like(key):
    # The target scaled by the tie-cell correction between the two measurements of 1.2
    return TARGETS[key] * RUN16[key] / RUN15[key]


def read_share(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "share" and len(words) == 5 and words[1] == "SS":
                return float(words[3]), float(words[4])
    raise ValueError(f"{path} has no 'share SS' line")


def read_workload(path):
    with open(path) as stream:
        figures = json.load(stream)["figures"]
    return figures["power_mw"] - figures["macro_power_mw"]


def pending_rows(path):
    rows = set()
    try:
        with open(path) as stream:
            for line in stream:
                if line.strip() and not line.startswith("#"):
                    rows.add(line.split()[0])
    except OSError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="summary_SS.txt from scripts/power/idle_power.sh")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        idle_mw, share_pct = read_share(arguments.summary)
        workload_mw = read_workload(arguments.report)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"POWER REPORT FAIL: {error}")
        return 1
    measured = {"idle_mw": idle_mw, "share_pct": share_pct, "workload_mw": workload_mw}

    listed = pending_rows(arguments.pending)
    missed = []
    print(f"{'figure':<36} {'1.2 run 15':>10} {'1.2 run 16':>10} {'2.0':>8} {'target':>8} {'like':>8}  verdict")
    for key, label in LABELS.items():
        bar = min(TARGETS[key], like_for_like(key))
        met = measured[key] <= bar
        verdict = "met" if met else ("missed, listed in signoff/pending" if f"power_{key}" in listed else "missed")
        if not met and f"power_{key}" not in listed:
            missed.append(key)
        print(f"{label:<36} {RUN15[key]:>10.3f} {RUN16[key]:>10.3f} {measured[key]:>8.3f} "
              f"{TARGETS[key]:>8.2f} {like_for_like(key):>8.2f}  {verdict}")
    print("Each figure is judged against the lower of its target and the target scaled by the tie-cell")
    print("correction (like), so that no part of a gain comes from the change of measurement.")
    if missed:
        print(f"POWER REPORT FAIL: {', '.join(missed)} missed and not listed")
        return 1
    print("POWER REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
