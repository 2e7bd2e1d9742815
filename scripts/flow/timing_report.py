#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_png import unit_of  # noqa: E402
import hold_bound  # noqa: E402

USED_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
              "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL"]


def fail(message):
    print(f"timing_report: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--grade", required=True, choices=["7", "8"])
    parser.add_argument("--database", default=str(hold_bound.DATABASE), help="Trellis ECP5 timing database")
    parser.add_argument("--log", help="nextpnr log, for the global network count")
    parser.add_argument("--min-clocks", type=int, default=15)
    parser.add_argument("--paths", type=int, default=8)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"report {args.report} unreadable: {error}")
    for section in ("fmax", "utilization", "critical_paths", "detailed_net_timings"):
        if section not in report:
            fail(f"report has no {section} section")

    # UTILISATION
    print("UTILISATION")
    for name in USED_CELLS:
        entry = report["utilization"].get(name)
        if entry is None:
            fail(f"utilisation has no {name}")
        share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        print(f"  {name:14s} {entry['used']:7d} of {entry['available']:7d}  {share:5.1f} %")
    if args.log:
        with open(args.log) as handle:
            log_text = handle.read()
        promoted = re.findall(r"promoting .* to global network", log_text, flags=re.IGNORECASE)
        print(f"  global nets promoted: {len(promoted)}")

    # SETUP
    print("SETUP")
    failing = []
    clocks = report["fmax"]
    if len(clocks) < args.min_clocks:
        failing.append(f"only {len(clocks)} constrained clocks, expected {args.min_clocks}")
    for clock, figures in sorted(clocks.items()):
        achieved, target = figures["achieved"], figures["constraint"]
        verdict = "met" if achieved >= target else "FAILED"
        print(f"  {clock:40s} {achieved:8.2f} MHz against {target:8.2f} MHz  {verdict}")
        if achieved < target:
            failing.append(f"{clock} at {achieved:.2f} MHz against {target:.2f} MHz")

    # HOLD BOUND
    try:
        lines, hold_failures = hold_bound.bound(report, args.netlist, args.grade, args.database)
    except hold_bound.CheckError as error:
        fail(f"hold bound: {error}")
    print("\n".join(lines))
    failing.extend(hold_failures)

    # WORST PATHS
    print("WORST PATHS")
    paths = []
    for path in report["critical_paths"]:
        steps = path["path"]
        if not steps:
            continue
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] == "logic")
        units = Counter(unit_of(step["from"]["cell"], {}, 2) for step in steps)
        paths.append((total, logic, path["from"], path["to"], steps[0]["from"]["cell"],
                      steps[-1]["to"]["cell"], units))
    for total, logic, start, end, source, sink, units in sorted(paths, reverse=True)[:args.paths]:
        through = ", ".join(f"{unit} ({count})" for unit, count in units.most_common(4))
        print(f"  {total:6.2f} ns ({logic:5.2f} logic) {start} -> {end}")
        print(f"      from {source}")
        print(f"      to   {sink}")
        print(f"      through {through}")

    if failing:
        for item in failing:
            print(f"timing_report: FAIL: {item}")
        sys.exit(1)
    print("timing_report: every clock met")


if __name__ == "__main__":
    main()
