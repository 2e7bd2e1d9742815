#!/usr/bin/env python3
import json
import re
import sys
from collections import Counter

# Placement and routing effort of one run, from its nextpnr log and routed netlist. The wire count
# is every wire that a routed net holds, the routing resource that a congested region runs short of,
# and the busiest windows of WINDOW by WINDOW tiles show where it is used most.
WINDOW = 6
TILE = re.compile(r"^X(\d+)/Y(\d+)/")


class SummaryError(Exception):
    pass


def summarise(log_path, netlist_path):
    try:
        with open(log_path) as handle:
            log = handle.read()
        with open(netlist_path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise SummaryError(f"input unreadable: {error}")

    # PLACEMENT
    placer = [float(value) for value in re.findall(r"^Info: (?:SA )?[Pp]lacement time ([0-9.]+)s", log, re.M)]
    wirelength = re.findall(r"wirelen = ([0-9]+)", log)
    if not placer or not wirelength:
        raise SummaryError("no placement time or wire length estimate in the log")

    # ROUTING
    arcs = re.search(r"^Info: Routing ([0-9]+) arcs\.", log, re.M)
    router = re.search(r"^Info: Router1 time ([0-9.]+)s", log, re.M)
    if not arcs or not router:
        raise SummaryError("routing did not finish in this log")

    wires = 0
    pips = 0
    nets = 0
    windows = Counter()
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise SummaryError(f"routed netlist has {len(modules)} top modules")
    for name, net in next(iter(modules.values()))["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING", "").strip()
        if not routing:
            continue
        fields = routing.split(";")
        if len(fields) % 3:
            raise SummaryError("a ROUTING attribute is not a list of wire, pip and strength")
        nets += 1
        wires += len(fields) // 3
        # The global clock networks have wires of their own, so they do not count toward a window.
        for index in range(0, len(fields), 3):
            tile = None if name.startswith("$glbnet$") else TILE.match(fields[index])
            if tile:
                windows[(int(tile.group(1)) // WINDOW, int(tile.group(2)) // WINDOW)] += 1
        pips += sum(1 for index in range(1, len(fields), 3) if fields[index])
    if nets == 0:
        raise SummaryError("no routed nets in the netlist")

    return {"annealing": sum(placer), "wirelength": int(wirelength[-1]), "routing": float(router.group(1)),
            "arcs": int(arcs.group(1)), "nets": nets, "wires": wires, "pips": pips,
            "windows": windows.most_common(3)}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_summary.py NEXTPNR_LOG ROUTED_JSON")
    try:
        summary = summarise(sys.argv[1], sys.argv[2])
    except SummaryError as error:
        print(f"route_summary: FAIL: {error}")
        sys.exit(1)

    print(f"simulated annealing {summary['annealing']:.0f} s, final placer wire length {summary['wirelength']}")
    print(f"routing {summary['routing']:.0f} s for {summary['arcs']} arcs")
    print(f"routed {summary['nets']} nets on {summary['wires']} wires through {summary['pips']} pips")
    for (column, row), count in summary["windows"]:
        x, y = column * WINDOW, row * WINDOW
        print(f"busy window X{x}-{x + WINDOW - 1} Y{y}-{y + WINDOW - 1}: {count} wires")


if __name__ == "__main__":
    main()
