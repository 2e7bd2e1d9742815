import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/timing")

# No figure for the primary clock network is in the Trellis database, and nextpnr gives every
# global net zero delay, so the skew between two registers on one global is assumed.
ASSUMED_GLOBAL_SKEW_NS = 0.3

# nextpnr-ecp5 times every IOLOGIC register output at a flat 0.5 ns, not from the database.
NEXTPNR_IOLOGIC_CLOCK_TO_OUT_NS = 0.5

COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW"}
IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}
UNCLOCKED_SOURCES = {"TRELLIS_IO", "DCCA", "EHXPLLL"}
DPRAM_WRITE_PINS = {"WD": ("WD0", "WD1"), "WAD0": ("WAD0",), "WAD1": ("WAD1",), "WAD2": ("WAD2",),
                    "WAD3": ("WAD3",), "WRE": ("WRE",)}
SLICE_REGISTER_PINS = {"DI": ("DI0", "DI1"), "M": ("M0", "M1"), "CE": ("CE",), "LSR": ("LSR",)}
IO_DDR_MODES = {"IDDRX1": "IDDRX1F", "IDDRX2": "IDDRX2F", "ODDRX1": "ODDRX1F", "ODDRX2": "ODDRX2F"}


class CheckError(Exception):
    pass


# DATABASE
class TimingDatabase:
    def __init__(self, root, grade):
        path = Path(root) / f"speed_{grade}" / "cells.json"
        try:
            with open(path) as handle:
                self.cells = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"Trellis timing database {path} unreadable: {error}")
        self.path = path
        self.missing = defaultdict(set)
        self.notes = defaultdict(set)

    def entries(self, cell, kind):
        if cell not in self.cells:
            return []
        return [entry for entry in self.cells[cell] if entry["type"] == kind]

    def hold(self, cell, clock, pins):
        # The largest of the three figures, in ns, or None where the database has none.
        values = [max(entry["hold"]) for entry in self.entries(cell, "SetupHold")
                  if entry["clock"][1] == clock and entry["pin"] in pins]
        return max(values) / 1000.0 if values else None

    def clock_to_out(self, cell, clock, pins):
        # (least, greatest) over rising and falling outputs, in ns, or None.
        paths = [entry for entry in self.entries(cell, "IOPath")
                 if entry["from_pin"] == clock and entry["to_pin"] in pins]
        if not paths:
            return None
        least = min(min(entry["rising"][0], entry["falling"][0]) for entry in paths)
        greatest = max(max(entry["rising"][2], entry["falling"][2]) for entry in paths)
        return least / 1000.0, greatest / 1000.0


def parameter(cell, name, default=None):
    value = cell["parameters"].get(name, default)
    return value.strip() if isinstance(value, str) else value


def edge(cell, mux):
    return "negedge" if parameter(cell, mux, "") == "INV" else "posedge"


def ram_tables(cell):
    regmode_a = parameter(cell, "REGMODE_A", "NOREG")
    regmode_b = parameter(cell, "REGMODE_B", "NOREG")
    return f"DP16KD:REGMODE_A={regmode_a},REGMODE_B={regmode_b}"


def wide_ram(cell):
    width = parameter(cell, "DATA_WIDTH_A", "18")
    return int(width, 2 if set(width) <= {"0", "1"} and len(width) > 2 else 10) == 36


def ram_clock(cell, port):
    # In the 36-bit mode every write pin of either port is clocked by CLKA and every read pin by
    # CLKB, as nextpnr times them. Otherwise each pin belongs to the port its name ends in.
    side = port.rstrip("0123456789")[-1]
    if not wide_ram(cell):
        return f"CLK{side}"
    reads = {"OCEB", "CEB"} | {f"ADB{bit}" for bit in range(5, 14)}
    return "CLKB" if port.startswith("DO") or port in reads else "CLKA"


def io_modes(cell, name):
    # nextpnr joins the input and output register modes of one IOLOGIC, as in IDDRX1_ODDRX1.
    mode = parameter(cell, "MODE", "")
    inputs, outputs = None, None
    for part in mode.split("_"):
        if part == "NONE" or not part:
            continue
        table = IO_DDR_MODES.get(part, part if part in ("IREG", "OREG", "TSREG") else None)
        if table is None:
            raise CheckError(f"{name}: IOLOGIC mode {mode} is not known to the hold check")
        if table.startswith("I"):
            inputs = f"IOLOGIC:MODE={table}"
        else:
            outputs = f"IOLOGIC:MODE={table}"
    return inputs, outputs


# CAPTURING INPUTS
def capture(database, name, cell, port, record=True):
    """Hold time of a register input as ((clock pin, edge), hold ns), or None if not a register input."""
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        if port not in SLICE_REGISTER_PINS:
            return None
        pins = SLICE_REGISTER_PINS[port]
        figures = [database.hold(table, "CLK", pins) for table in ("SLOGICB", "SCCU2C")]
        return ("CLK", edge(cell, "CLKMUX")), looked_up(database, figures, f"TRELLIS_FF {port}",
                                                       f"SLOGICB {'/'.join(pins)} hold", name, record)
    if kind == "TRELLIS_COMB":
        if parameter(cell, "MODE") != "DPRAM" or port not in DPRAM_WRITE_PINS:
            return None
        pins = DPRAM_WRITE_PINS[port]
        hold = database.hold("SDPRAME", "WCK", pins)
        return ("WCK", edge(cell, "WCKMUX")), looked_up(database, [hold], f"LUT RAM {port}",
                                                       f"SDPRAME {'/'.join(pins)} hold", name, record)
    if kind == "DP16KD":
        if port in ("CLKA", "CLKB") or port.startswith("DO"):
            return None
        side = port.rstrip("0123456789")[-1]
        if side not in "AB":
            raise CheckError(f"{name}: DP16KD port {port} is not known to the hold check")
        table = ram_tables(cell)
        clock = ram_clock(cell, port)
        if record and parameter(cell, f"WRITEMODE_{side}", "NORMAL") != "NORMAL":
            database.notes[f"DP16KD WRITEMODE_{side}={parameter(cell, f'WRITEMODE_{side}')}: hold from "
                           f"{table}, since the database's WRITEMODE tables change no setup or hold"].add(name)
        if record and wide_ram(cell):
            database.notes["DP16KD 36-bit mode: the database has no table for it, so each pin takes its own "
                           "figure at the clock its name ends in, as nextpnr does"].add(name)
        hold = database.hold(table, f"CLK{side}", (port,))
        return (clock, edge(cell, f"{clock}MUX")), looked_up(database, [hold], f"DP16KD {port}",
                                                           f"{table} {port} hold", name, record)
    if kind in IO_LOGIC:
        if port in ("CLK", "PADDI", "IOLDOI", "DIRECTION", "MOVE", "LOADN", "ECLK"):
            return None
        inputs, outputs = io_modes(cell, name)
        if port == "DI":
            table, mux = inputs, "CLKIMUX"
        elif port.startswith(("TXDATA", "TSDATA")):
            table, mux = outputs, "CLKOMUX"
        elif port in ("CE", "LSR"):
            table, mux = inputs or outputs, "CLKIMUX" if inputs else "CLKOMUX"
        else:
            raise CheckError(f"{name}: IOLOGIC port {port} is not known to the hold check")
        if table is None:
            raise CheckError(f"{name}: IOLOGIC port {port} is used but mode "
                             f"{parameter(cell, 'MODE')} has no register for it")
        return ("CLK", edge(cell, mux)), looked_up(database, [database.hold(table, "CLK", (port,))],
                                                  f"{kind} {port}", f"{table} {port} hold", name, record)
    if kind in COMBINATIONAL or kind in UNCLOCKED_SOURCES:
        return None
    raise CheckError(f"{name}: cell type {kind} is not known to the hold check")


def looked_up(database, figures, what, lookup, name, record):
    figures = [figure for figure in figures if figure is not None]
    if figures:
        return max(figures)
    if record:
        database.missing[f"hold 0 ns at {what}: no {lookup} in the database"].add(name)
    return 0.0


# LAUNCHING OUTPUTS
def launch(database, name, cell, port):
    """Clock-to-output of a register output.

    Returns ("register", clock pin, edge, database least, nextpnr least), ("source",) for a pin or
    another unclocked source, or None for a combinational output.
    """
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        if port != "Q":
            raise CheckError(f"{name}: TRELLIS_FF output {port} is not known to the hold check")
        ours = min(database.clock_to_out(table, "CLK", ("Q0", "Q1"))[0] for table in ("SLOGICB", "SCCU2C"))
        theirs = database.clock_to_out("SLOGICB", "CLK", ("Q0",))[0]
        return "register", "CLK", edge(cell, "CLKMUX"), ours, theirs
    if kind == "DP16KD":
        if not port.startswith("DO"):
            raise CheckError(f"{name}: DP16KD output {port} is not known to the hold check")
        side = port[2]
        clock = f"CLK{side}"
        if wide_ram(cell):
            database.notes["DP16KD 36-bit mode: the database has no table for it, so each pin takes its own "
                           "figure at the clock its name ends in, as nextpnr does"].add(name)
        regmode = parameter(cell, f"REGMODE_{side}", "NOREG")
        writemode = parameter(cell, f"WRITEMODE_{side}", "NORMAL")
        if regmode == "OUTREG" or writemode == "NORMAL":
            table = ram_tables(cell)
        elif side == "B":
            table = f"DP16KD:WRITEMODE_A=NORMAL,WRITEMODE_B={writemode}"
        else:
            table = f"DP16KD:WRITEMODE_A={writemode},WRITEMODE_B=NORMAL"
        figure = database.clock_to_out(table, clock, (port,))
        theirs = database.clock_to_out("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", clock, (port,))
        if theirs is None:
            raise CheckError(f"{name}: no DP16KD {port} clock-to-output in the database")
        if figure is None:
            database.missing[f"clock-to-output 0 ns at DP16KD {port}: no {table} {clock} to {port}"].add(name)
            figure = (0.0, 0.0)
        launching = ram_clock(cell, port)
        return "register", launching, edge(cell, f"{launching}MUX"), figure[0], theirs[0]
    if kind in IO_LOGIC:
        if port in ("INDD", "IOLDO", "IOLTO", "IOLDOD", "CFLAG"):
            return ("source",)
        inputs, _ = io_modes(cell, name)
        if port.startswith("RXDATA") or port == "INFF":
            if inputs is None:
                raise CheckError(f"{name}: IOLOGIC output {port} is used but mode "
                                 f"{parameter(cell, 'MODE')} has no input register")
            figure = database.clock_to_out(inputs, "CLK", (port,))
            if figure is None:
                database.missing[f"clock-to-output 0 ns at {kind} {port}: no {inputs} CLK to {port}"].add(name)
                figure = (0.0, 0.0)
            return "register", "CLK", edge(cell, "CLKIMUX"), figure[0], NEXTPNR_IOLOGIC_CLOCK_TO_OUT_NS
        raise CheckError(f"{name}: IOLOGIC output {port} is not known to the hold check")
    if kind in COMBINATIONAL:
        return None
    if kind in UNCLOCKED_SOURCES:
        return ("source",)
    raise CheckError(f"{name}: cell type {kind} is not known to the hold check")


def nextpnr_clock_to_out_max(database, cell, port):
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return database.clock_to_out("SLOGICB", "CLK", ("Q0",))[1]
    if kind == "DP16KD":
        return database.clock_to_out("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", f"CLK{port[2]}", (port,))[1]
    if kind in IO_LOGIC:
        return NEXTPNR_IOLOGIC_CLOCK_TO_OUT_NS
    return None


# NETLIST
class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"routed netlist {path} unreadable: {error}")
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"routed netlist {path} holds {len(modules)} modules, one expected")
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.names = {}
        for net_name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not net.get("hide_name") or bit not in self.names:
                    self.names[bit] = net_name
        self.driver = {}
        self.users = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    elif direction == "input":
                        self.users[bit].append((name, port))

    def bit(self, name, port):
        cell = self.cells.get(name)
        if cell is None:
            raise CheckError(f"cell {name} of the report is not in the routed netlist")
        bits = cell["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_key(self, name, pin, sense):
        bit = self.bit(name, pin)
        if bit is None:
            raise CheckError(f"{name}: clock pin {pin} is not connected")
        return f"{sense} {self.names[bit]}"


# COMBINATIONAL ARCS
def combinational_inputs(database, cell, output):
    # The LUT RAM write port cell passes each slice pin to one write signal, as the database lists.
    if cell["type"] == "TRELLIS_RAMW":
        return {entry["from_pin"] for entry in database.entries("SRAMWB", "IOPath") if entry["to_pin"] == output}
    if parameter(cell, "MODE") == "DPRAM":
        return {"A", "B", "C", "D"}
    if output == "OFX":
        return {"A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI"}
    if output in ("F", "FCO"):
        return {"A", "B", "C", "D", "FCI"}
    return {port for port, direction in cell["port_directions"].items()
            if direction == "input" and port not in ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")}


# BACKWARD CONE
def launch_clocks(database, netlist, bit, memo):
    """For one net, the least (database - nextpnr) clock-to-output of every register that can
    launch into it, per clock, and whether a pin or another unclocked source can reach it."""
    stack = [(bit, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            memo[current] = ({}, False)
            continue
        name, port = driver
        cell = netlist.cells[name]
        found = launch(database, name, cell, port)
        if found is not None:
            if found[0] == "source":
                memo[current] = ({}, True)
            else:
                _, pin, sense, ours, theirs = found
                memo[current] = ({netlist.clock_key(name, pin, sense): ours - theirs}, False)
            continue
        inputs = [bits[0] for input_port, bits in cell["connections"].items()
                  if input_port in combinational_inputs(database, cell, port)
                  and bits and isinstance(bits[0], int)]
        if not expanded:
            stack.append((current, True))
            stack.extend((input_bit, False) for input_bit in inputs if input_bit not in memo)
            continue
        clocks, source = {}, False
        for input_bit in inputs:
            # A combinational loop leaves an entry missing, and the walk stops there.
            their_clocks, their_source = memo.get(input_bit, ({}, False))
            source = source or their_source
            for clock, correction in their_clocks.items():
                clocks[clock] = min(correction, clocks.get(clock, correction))
        memo[current] = (clocks, source)
    return memo[bit]


# FORWARD CONE FROM LUT RAM READS
def reachable_captures(database, netlist, bit, memo, seen=None):
    """Per clock, the largest hold time of the register inputs reachable from a net through
    combinational cells, with the input that has it."""
    if bit in memo:
        return memo[bit]
    seen = seen or set()
    if bit in seen:
        return {}
    seen.add(bit)
    result = {}
    for name, port in netlist.users.get(bit, []):
        cell = netlist.cells[name]
        found = capture(database, name, cell, port)
        if found is not None:
            (pin, sense), hold = found
            clock = netlist.clock_key(name, pin, sense)
            if clock not in result or hold > result[clock][0]:
                result[clock] = (hold, f"{name} ({cell['type']}.{port})")
            continue
        if cell["type"] not in COMBINATIONAL:
            continue
        for output_port, bits in cell["connections"].items():
            if cell["port_directions"].get(output_port) != "output" or not bits or not isinstance(bits[0], int):
                continue
            if port not in combinational_inputs(database, cell, output_port):
                continue
            for clock, entry in reachable_captures(database, netlist, bits[0], memo, seen).items():
                if clock not in result or entry[0] > result[clock][0]:
                    result[clock] = entry
    memo[bit] = result
    return result


# BOUND
def bound(report, netlist_path, grade, database_root=DATABASE):
    """Returns the output lines and the failures of the hold bound."""
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    database = TimingDatabase(database_root, grade)
    netlist = Netlist(netlist_path)
    lines, failures = [], []

    # Each endpoint delay is [least, greatest] arrival at the register input from the launching
    # edge, with nextpnr's clock-to-output, cells and routing.
    endpoints = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = endpoint.get("delay")
            pair = isinstance(delay, list) and len(delay) == 2
            if not pair or not all(isinstance(figure, (int, float)) for figure in delay):
                raise CheckError(f"net {net['net']}: endpoint delay {delay!r} is not a [min, max] pair")
            key = (endpoint["cell"], endpoint["port"], endpoint["event"])
            if key not in endpoints or delay[0] < endpoints[key][0]:
                endpoints[key] = (delay[0], net)

    # nextpnr's own clock-to-output sits inside those arrivals, so its model is checked on the
    # launching cell of every critical path before the database figure replaces it.
    for path in report["critical_paths"]:
        if not path["path"] or path["path"][0]["type"] != "clk-to-q":
            continue
        step = path["path"][0]
        cell = netlist.cells.get(step["from"]["cell"])
        if cell is None:
            raise CheckError(f"cell {step['from']['cell']} of the report is not in the routed netlist")
        expected = nextpnr_clock_to_out_max(database, cell, step["from"]["port"])
        if expected is not None and abs(expected - step["delay"]) > 0.0015:
            raise CheckError(f"nextpnr gives {cell['type']}.{step['from']['port']} a clock-to-output of "
                             f"{step['delay']:.3f} ns where the check expects {expected:.3f} ns")

    memo = {}
    worst = {}
    skipped = Counter()
    for (name, port, event), (arrival, net) in endpoints.items():
        if event == "<async>":
            skipped["unclocked endpoints (pins and asynchronous inputs)"] += 1
            continue
        cell = netlist.cells.get(name)
        if cell is None:
            raise CheckError(f"cell {name} of the report is not in the routed netlist")
        found = capture(database, name, cell, port)
        if found is None:
            raise CheckError(f"{name}.{port} ({cell['type']}) is a report endpoint but not a register input "
                             f"known to the hold check")
        (pin, sense), hold = found
        clock = netlist.clock_key(name, pin, sense)
        if event != clock:
            raise CheckError(f"{name}.{port}: report event {event} but the netlist clocks it on {clock}")
        bit = netlist.bit(name, port)
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] != net["driver"] or driver[1] != net["port"]:
            raise CheckError(f"{name}.{port}: the report and the netlist disagree on the driver of {net['net']}")
        clocks, source = launch_clocks(database, netlist, bit, memo)
        if clock not in clocks:
            skipped["pin inputs" if source else "crossing endpoints (no launch on the same clock)"] += 1
            continue
        margin = arrival + clocks[clock] - hold - ASSUMED_GLOBAL_SKEW_NS
        direct = launch(database, driver[0], netlist.cells[driver[0]], driver[1]) is not None
        mixed = len(clocks) > 1 or source
        path = (f"{net['driver']}.{net['port']} -> {name}.{port} ({cell['type']}), "
                f"{'direct' if direct else 'through logic'}"
                f"{', arrival taken over every launching clock' if mixed else ''}")
        if clock not in worst or margin < worst[clock][0]:
            worst[clock] = (margin, arrival, clocks[clock], hold, path)

    # COVERAGE
    # A register input that a same-clock register reaches must be in the report, or its hold
    # would go unchecked.
    reported = {(name, port) for name, port, _ in endpoints}
    unreported = Counter()
    tied = 0
    for name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or (name, port) in reported or not bits:
                continue
            if not isinstance(bits[0], int) or bits[0] not in netlist.driver:
                tied += 1
                continue
            found = capture(database, name, cell, port, record=False)
            if found is None:
                continue
            (pin, sense), _ = found
            if netlist.bit(name, pin) is None:
                unreported["unclocked"] += 1
                continue
            clocks, source = launch_clocks(database, netlist, bits[0], memo)
            if netlist.clock_key(name, pin, sense) in clocks:
                failures.append(f"{name}.{port} ({cell['type']}) has a same-clock launch but no arrival "
                                f"in the report")
            elif not clocks and not source:
                unreported["driven by a constant"] += 1
            else:
                unreported["without a same-clock launch"] += 1

    lines.append(f"HOLD (Trellis database {database.path.parent.name}, "
                 f"global skew {ASSUMED_GLOBAL_SKEW_NS} ns assumed)")
    for clock in sorted(worst):
        margin, arrival, correction, hold, path = worst[clock]
        verdict = "met" if margin >= 0 else "FAILED"
        lines.append(f"  {clock:40s} margin {margin:6.3f} ns, tolerates skew to "
                     f"{margin + ASSUMED_GLOBAL_SKEW_NS:6.3f} ns  {verdict}")
        lines.append(f"      arrival {arrival:.3f}, clock-to-output {correction:+.3f}, hold {hold:.3f}: {path}")
        if margin < 0:
            failures.append(f"hold bound on {clock} at {margin:.3f} ns")
    for clock in report["fmax"]:
        if not any(key.split(" ", 1)[1] == clock for key in worst):
            failures.append(f"no same-clock register input found for constrained clock {clock}")

    # LUT RAM READ AFTER WRITE
    # nextpnr starts no path at a LUT RAM's write clock, so the database's WCK to F delay is
    # bounded here with the routing and logic after it taken as zero.
    forward = {}
    ram_worst = {}
    ram_cells = 0
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_COMB" or parameter(cell, "MODE") != "DPRAM":
            continue
        ram_cells += 1
        output = netlist.bit(name, "F")
        if output is None or netlist.bit(name, "WCK") is None:
            continue
        read = database.clock_to_out("SDPRAME", "WCK", ("F0", "F1"))
        if read is None:
            raise CheckError("no SDPRAME WCK to F delay in the database")
        clock = netlist.clock_key(name, "WCK", edge(cell, "WCKMUX"))
        reached = reachable_captures(database, netlist, output, forward)
        if clock in reached:
            hold, target = reached[clock]
            margin = read[0] - hold - ASSUMED_GLOBAL_SKEW_NS
            if clock not in ram_worst or margin < ram_worst[clock][0]:
                ram_worst[clock] = (margin, f"{name} (WCK to F {read[0]:.3f}) -> {target}, hold {hold:.3f}")
    if ram_worst:
        lines.append("  LUT RAM read after write, with the routing and logic after it taken as zero:")
    else:
        lines.append(f"  LUT RAM read after write: none of {ram_cells} LUT RAM cells is read on its write clock")
    for clock in sorted(ram_worst):
        margin, path = ram_worst[clock]
        verdict = "met" if margin >= 0 else "FAILED"
        lines.append(f"  {clock:40s} margin {margin:6.3f} ns  {verdict}")
        lines.append(f"      {path}")
        if margin < 0:
            failures.append(f"LUT RAM hold bound on {clock} at {margin:.3f} ns")

    lines.append("  not bounded here:")
    lines.append(f"    {len(endpoints)} endpoints read, "
                 + ", ".join(f"{count} {what}" for what, count in sorted(skipped.items())) if skipped
                 else f"    {len(endpoints)} endpoints read, none skipped")
    if unreported:
        lines.append("    register inputs not in the report: "
                     + ", ".join(f"{count} {what}" for what, count in sorted(unreported.items())))
    lines.append(f"    {tied} cell inputs tied off or without a driving cell, not classified")
    if database.missing:
        lines.append("  assumed where the database has no figure:")
        for what, cells in sorted(database.missing.items()):
            named = sorted(cells)
            more = f" and {len(named) - 3} more" if len(named) > 3 else ""
            lines.append(f"    {what} ({len(named)} cells: {', '.join(named[:3])}{more})")
    for note, cells in sorted(database.notes.items()):
        lines.append(f"  note: {note} ({len(cells)} cells)")
    return lines, failures
