#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from route_summary import SummaryError, summarise  # noqa: E402

# One row per place-and-route folder: routing time, routed wires, the worst path of core_clk,
# tx_clk, mgmt_clk and the slowest receive clock, and the exit status of make pnr. Written for
# the run records, from the files that make pnr leaves.
CLOCKS = ["$glbnet$core_clk", "$glbnet$tx_clk", "mgmt_clk"]


def worst_paths(report):
    worst = {}
    for path in report["critical_paths"]:
        if path["from"] != path["to"] or not path["path"]:
            continue
        clock = path["to"].split(" ", 1)[1]
        total = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"]["cell"]
        end = path["path"][-1]["to"]["cell"]
        if clock not in worst or total > worst[clock][0]:
            worst[clock] = (total, start, end)
    return worst


def short(cell):
    return re.sub(r"_TRELLIS_.*|\$.*", "", cell)


def main():
    print("| Run | make pnr | Routing | Wires | core_clk | tx_clk | slowest rx_clk | mgmt_clk |")
    print("|---|---|---|---|---|---|---|---|")
    details = []
    for folder in map(Path, sys.argv[1:]):
        status = (folder / "status").read_text().strip() if (folder / "status").exists() else "running"
        try:
            report = json.loads((folder / "report.json").read_text())
        except (OSError, ValueError):
            print(f"| {folder.name} | exit {status} | no report | | | | | |")
            continue
        try:
            summary = summarise(folder / "nextpnr.log", folder / "routed.json")
            routing, wires = f"{summary['routing']:.0f} s", str(summary["wires"])
        except SummaryError:
            routing, wires = "unfinished", ""
        fmax = {clock: figures["achieved"] for clock, figures in report["fmax"].items()}
        receive = min((value, clock) for clock, value in fmax.items() if clock.startswith("rx_clk"))
        cells = [f"{fmax[clock]:.2f} MHz" if clock in fmax else "missing" for clock in CLOCKS]
        print(f"| {folder.name} | exit {status} | {routing} | {wires} | {cells[0]} | {cells[1]} | "
              f"{receive[0]:.2f} MHz ({receive[1]}) | {cells[2]} |")
        for clock, (total, start, end) in sorted(worst_paths(report).items()):
            if clock not in CLOCKS and clock != receive[1]:
                continue
            details.append(f"{folder.name}: {clock.replace('$glbnet$', '')} {total:.2f} ns, "
                           f"{short(start)} to {short(end)}")
    print()
    for line in details:
        print(f"- {line}")


if __name__ == "__main__":
    main()
