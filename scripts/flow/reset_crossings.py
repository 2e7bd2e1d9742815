#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

# Nets of the reset tree. A reset is traced back through these flops and through LUTs to the
# flop or pin that requests it, which names the reset. Every other flop or cell output is a root.
RESET_TREE = re.compile(r"(\.chain|reset_copy|\.copy|\.first_stage|\.second_stage)(\[\d+\])?$")
COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
    "DELAYG": (("A",), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
}
# LUT RAM reads without a clock, from the read address to the data out
RAM_READ = {"TRELLIS_DPR16X4": (("RAD",), ("DO",))}
FLOP_INPUTS = ("DI", "M", "CE")


def bits(cell, port):
    return [bit for bit in cell["connections"].get(port, []) if not isinstance(bit, str)]


def load(path):
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values()
            if module.get("attributes", {}).get("top") not in (None, "0", 0, "00000000000000000000000000000000")]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")
    return tops[0]


# Names that synthesis makes up from a net's driver or load
MADE_UP = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD)_")


def label(name):
    """A register's name without its bit index."""
    return re.sub(r"\[\d+\]$", "", name)


def net_names(module):
    names = {}
    every = defaultdict(list)
    for name, entry in module["netnames"].items():
        hidden = bool(entry.get("hide_name", 0)) or name.startswith("$")
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
            every[bit].append(label)
            rank = (hidden, bool(MADE_UP.search(label)), len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (_, label) in names.items()}, every


def main():
    parser = argparse.ArgumentParser(description="reset-domain crossings of a synthesized ECP5 netlist")
    parser.add_argument("netlist")
    parser.add_argument("--waivers", help="file of accepted crossings: destination pattern, reason")
    parser.add_argument("--expect", action="append", default=[],
                        help="SOURCE=DESTINATION regex pair that must be reported (self-test)")
    arguments = parser.parse_args()

    try:
        module = load(arguments.netlist)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"reset_crossings: FAIL: netlist unreadable: {error}")
    names, every_name = net_names(module)
    cells = module["cells"]

    waivers = []
    if arguments.waivers:
        with open(arguments.waivers) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                pattern, _, reason = line.partition(" ")
                if not reason.strip():
                    sys.exit(f"reset_crossings: FAIL: waiver on line {number} gives no reason")
                waivers.append([re.compile(pattern), reason.strip(), 0])

    # DRIVERS
    driver = {}
    flops = []
    for name, cell in cells.items():
        kind = cell["type"]
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in bits(cell, port):
                driver[bit] = (name, port)
        if kind == "TRELLIS_FF":
            flops.append(name)
        elif kind not in COMBINATIONAL and kind not in RAM_READ and kind not in (
                "DP16KD", "ODDRX1F", "IDDRX1F", "DCCA", "TRELLIS_IO", "EHXPLLL"):
            sys.exit(f"reset_crossings: FAIL: cell type {kind} ({name}) is not handled")

    def flop_is_async(cell):
        return cell["parameters"].get("SRMODE", "LSR_OVER_CE") == "ASYNC"

    def flop_clock(cell):
        clock = bits(cell, "CLK")
        return clock[0] if clock else None

    # A flop of the reset tree is named as one, or is set or cleared at once by its reset and
    # takes a constant or the previous flop of a chain on the same reset.
    def in_reset_tree(cell, bit):
        if any(RESET_TREE.search(label) for label in every_name[bit]):
            return True
        reset = bits(cell, "LSR")
        if not (flop_is_async(cell) and reset):
            return False
        data = cell["connections"].get("DI", ["0"])
        if all(isinstance(b, str) for b in data):
            return True
        previous = driver.get(data[0])
        return bool(previous) and cells[previous[0]]["type"] == "TRELLIS_FF" \
            and bits(cells[previous[0]], "LSR") == reset

    # RESET ROOTS
    # The requests behind a reset net, through LUTs and the reset tree's flops.
    root_cache = {}

    def roots(bit, seen=None):
        if bit in root_cache:
            return root_cache[bit]
        seen = seen or set()
        if bit in seen:
            return frozenset()
        seen.add(bit)
        if bit not in driver:
            found = frozenset([names.get(bit, f"net {bit}")])
        else:
            cell_name, port = driver[bit]
            cell = cells[cell_name]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                found = frozenset().union(*[roots(b, seen) for p in COMBINATIONAL[kind][0] for b in bits(cell, p)])
            elif kind == "TRELLIS_FF" and in_reset_tree(cell, bit):
                inputs = bits(cell, "LSR") + bits(cell, "DI") + bits(cell, "M")
                found = frozenset().union(*[roots(b, seen) for b in inputs])
            else:
                found = frozenset([names.get(bit, cell_name)])
        root_cache[bit] = found
        return found

    # Events at a flop's reset pin that come without an edge of its own clock: every request
    # behind an asynchronous reset, and for a synchronous reset those that reach its pin through
    # LUTs from an asynchronous reset or from another clock.
    def asynchronous_requests(bit, clock, seen=None):
        seen = seen or set()
        if bit in seen:
            return frozenset()
        seen.add(bit)
        if bit not in driver:
            return frozenset([names.get(bit, f"net {bit}")])
        cell_name, port = driver[bit]
        cell = cells[cell_name]
        kind = cell["type"]
        if kind in COMBINATIONAL:
            return frozenset().union(*[asynchronous_requests(b, clock, seen)
                                       for p in COMBINATIONAL[kind][0] for b in bits(cell, p)])
        if kind == "TRELLIS_FF":
            if flop_is_async(cell) and bits(cell, "LSR"):
                return roots(bits(cell, "LSR")[0])
            if flop_clock(cell) == clock:
                return frozenset()
            return roots(bit)
        return roots(bit)

    # TAINT
    # What each flop's output can carry without an edge of its clock, as request -> source flop.
    taint = {}
    for name in flops:
        cell = cells[name]
        reset = bits(cell, "LSR")
        if not reset:
            continue
        clock = flop_clock(cell)
        if flop_is_async(cell):
            requests = roots(reset[0])
        else:
            requests = asynchronous_requests(reset[0], clock)
        if requests:
            taint[bits(cell, "Q")[0]] = (clock, requests, names.get(bits(cell, "Q")[0], name))

    # Forward through combinational cells, keeping each request's clock and an example source
    reached = defaultdict(dict)   # net -> {(clock, request): source}
    pending = list(taint)
    for bit in pending:
        clock, requests, source = taint[bit]
        for request in requests:
            reached[bit][(clock, request)] = source
    loads = defaultdict(list)
    for name, cell in cells.items():
        kind = cell["type"]
        table = COMBINATIONAL.get(kind) or RAM_READ.get(kind)
        if not table:
            continue
        for port in table[0]:
            for bit in bits(cell, port):
                loads[bit].append((name, table[1]))
    while pending:
        bit = pending.pop()
        for name, outputs in loads[bit]:
            for port in outputs:
                for out in bits(cells[name], port):
                    grew = False
                    for key, source in reached[bit].items():
                        if key not in reached[out]:
                            reached[out][key] = source
                            grew = True
                    if grew:
                        pending.append(out)

    # Requests behind the reset tree, which tell a reset from a clear that logic works out
    requests_of_tree = frozenset().union(*[
        roots(bits(cells[name], "LSR")[0]) for name in flops
        if bits(cells[name], "LSR") and in_reset_tree(cells[name], bits(cells[name], "Q")[0])])

    # Nets of the reset tree that reach a reset pin, and so are resets wherever else they go
    lsr_nets = {bits(cells[name], "LSR")[0] for name in flops if bits(cells[name], "LSR")}
    reset_nets = set()
    for bit in lsr_nets:
        stack, seen = [bit], set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            cell_name, _ = driver[net]
            cell = cells[cell_name]
            if cell["type"] in COMBINATIONAL:
                stack.extend(b for p in COMBINATIONAL[cell["type"]][0] for b in bits(cell, p))
            elif cell["type"] == "TRELLIS_FF" and in_reset_tree(cell, net):
                reset_nets.add(net)

    # A reset that synthesis folded into a flop's next-state logic, found in the cone of its inputs
    def folded_resets(name):
        cell = cells[name]
        stack = [bit for port in FLOP_INPUTS for bit in bits(cell, port)]
        seen, found = set(), frozenset()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in reset_nets:
                found |= roots(bit)
                continue
            if bit not in driver:
                continue
            source = cells[driver[bit][0]]
            if source["type"] in COMBINATIONAL:
                stack.extend(b for p in COMBINATIONAL[source["type"]][0] for b in bits(source, p))
        return found

    # A flop without a reset holds state when its own output is in the cone of its inputs
    def holds_state(name):
        cell = cells[name]
        own = bits(cell, "Q")[0]
        start = [bit for port in FLOP_INPUTS for bit in bits(cell, port)]
        seen = set()
        while start:
            bit = start.pop()
            if bit == own:
                return True
            if bit in seen or bit not in driver:
                continue
            seen.add(bit)
            source_name, _ = driver[bit]
            source = cells[source_name]
            table = COMBINATIONAL.get(source["type"]) or RAM_READ.get(source["type"])
            if table:
                start.extend(b for p in table[0] for b in bits(source, p))
        return False

    # DESTINATIONS
    crossings = defaultdict(set)   # (source, request, destination register, clock) -> pins
    for name in flops:
        cell = cells[name]
        clock = flop_clock(cell)
        reset = bits(cell, "LSR")
        covered = roots(reset[0]) if reset else frozenset()
        under_reset = bool(covered & requests_of_tree)
        folded = None
        pins = [(port, bit) for port in FLOP_INPUTS for bit in bits(cell, port)]
        if reset and not flop_is_async(cell):
            pins.append(("LSR", reset[0]))
        destination = names.get(bits(cell, "Q")[0], name)
        for port, bit in pins:
            for (source_clock, request), source in reached.get(bit, {}).items():
                if source_clock != clock or request in covered:
                    continue
                if not under_reset:
                    if folded is None:
                        folded = folded_resets(name)
                    if request in folded:
                        continue
                register = label(destination)
                crossings[(label(source), request, register, names.get(clock, str(clock)))].add(
                    port if under_reset else port + (" (no reset, holds state)" if holds_state(name) else " (no reset)"))

    # A register without a reset holds data that its own logic loads before use, so a crossing
    # into one is listed and not failed. Every other crossing fails unless it is waived.
    failures = []
    waived = []
    data = []
    for (source, request, destination, clock), ports in sorted(crossings.items()):
        line = f"{clock}: {source} (cleared by {request}) reaches {destination}.{'/'.join(sorted(ports))}"
        if all("no reset" in port for port in ports):
            data.append(line)
            continue
        for waiver in waivers:
            if waiver[0].search(destination):
                waiver[2] += 1
                waived.append(f"{line}  [waived: {waiver[1]}]")
                break
        else:
            failures.append(line)

    for line in data:
        print(f"reset_crossings: data {line}")
    for line in waived:
        print(f"reset_crossings: {line}")
    for line in failures:
        print(f"reset_crossings: CROSSING {line}")
    for waiver in waivers:
        if waiver[2] == 0:
            failures.append(f"waiver {waiver[0].pattern} matches no crossing")
            print(f"reset_crossings: FAIL: waiver {waiver[0].pattern} matches no crossing")

    asynchronous = sum(1 for name in flops if flop_is_async(cells[name]) and bits(cells[name], "LSR"))
    print(f"reset_crossings: {len(flops)} flops, {asynchronous} with an asynchronous reset, "
          f"{len(taint)} cleared without an edge of their clock, {len(crossings)} crossings: "
          f"{len(data)} into registers without a reset, {len(waived)} waived, {len(failures)} failed")

    if arguments.expect:
        missing = []
        for pair in arguments.expect:
            source_pattern, _, destination_pattern = pair.partition("=")
            if not any(re.search(source_pattern, source) and re.search(destination_pattern, destination)
                       for source, _, destination, _ in crossings):
                missing.append(pair)
        for pair in missing:
            print(f"reset_crossings: FAIL: expected crossing {pair} not reported")
        sys.exit(1 if missing else 0)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
