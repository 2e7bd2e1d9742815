#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

# How a crossing endpoint may be reached from another clock
SYNCHRONIZER = re.compile(r"\.first_stage(_|\[|$)")
# Copies of the register bridge's access. The management side loads the access and raises the
# request on one mgmt_clk edge and holds both, and the core copies the access only after the
# request has passed its two-flop synchronizer, at least two core_clk cycles later. Each such
# net is bounded to one period of the faster clock, less than those two cycles.
# The answer comes back the same way: the core holds its read data while the acknowledge is
# high, and the management side takes it only once the acknowledge has passed its synchronizer.
HANDSHAKE = re.compile(r"^(u_core\.u_bridge\.register_(write|address|write_data)"
                       r"|u_management\.u_bridge\.access_read_data)(_TRELLIS|\[|$)")
ASYNC_RESET_PORTS = {"LSR"}


def clock_of(event):
    return event.split(" ", 1)[1] if " " in event else event


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossing_report.py NEXTPNR_REPORT_JSON")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        nets = report["detailed_net_timings"]
        periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"crossing_report: FAIL: report unreadable or incomplete: {error}")

    rows = defaultdict(lambda: [0, 0.0, "", ""])
    failures = []
    for net in nets:
        source = clock_of(net["event"])
        for endpoint in net["endpoints"]:
            target = clock_of(endpoint["event"])
            if target == source:
                continue
            cell, port, delay = endpoint["cell"], endpoint["port"], endpoint["delay"][1]
            if target == "<async>":
                kind, bound = "to a pin", periods.get(source)
            elif port in ASYNC_RESET_PORTS:
                kind = "reset asserted asynchronously"
                bound = min(periods.get(source, 1e9), periods.get(target, 1e9))
            elif SYNCHRONIZER.search(cell) and port in ("M", "DI"):
                kind = "two-flop synchronizer"
                bound = min(periods.get(source, 1e9), periods.get(target, 1e9))
            elif HANDSHAKE.search(cell) and port in ("M", "DI"):
                kind = "held under a handshake"
                bound = min(periods.get(source, 1e9), periods.get(target, 1e9))
            else:
                failures.append(f"{source} -> {target}: {net['net']} reaches {cell}.{port} unsynchronized")
                continue
            if bound is None or bound >= 1e9:
                failures.append(f"{source} -> {target}: no clock period to bound {net['net']}")
                continue
            row = rows[(source, target, kind)]
            row[0] += 1
            if delay > row[1]:
                row[1], row[2], row[3] = delay, net["net"], f"{bound:.2f}"
            if delay > bound:
                failures.append(f"{source} -> {target}: {net['net']} routed {delay:.2f} ns, bound {bound:.2f} ns")

    if not rows and not failures:
        failures.append("no clock crossings found in the report")
    print(f"{'from':24s} {'to':24s} {'kind':32s} {'nets':>5s} {'worst ns':>9s} {'bound ns':>9s}")
    for (source, target, kind), (count, worst, net, bound) in sorted(rows.items()):
        print(f"{source:24s} {target:24s} {kind:32s} {count:5d} {worst:9.2f} {bound:>9s}")
    for failure in failures:
        print(f"crossing_report: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("crossing_report: every crossing synchronized and within one period of the faster clock")


if __name__ == "__main__":
    main()
