import collections
import os
import re
import sys

# Run by nextpnr-ecp5 --pre-route on a placed or routed netlist (--no-pack --no-place).
# nextpnr prints one critical path per clock pair, and only after routing, so this walks
# the netlist and writes the worst paths into every endpoint of one clock. A connection
# takes its routed delay where it is routed and nextpnr's estimate where it is not. The
# cell delays are those that nextpnr's critical-path reports print for each grade. The
# block RAM clock-to-output and the LUT RAM read are not in those reports and are guesses.
# On a routed image the script ends nextpnr before its global router would run again.

REPORT = os.environ.get("PLACED_PATHS", "placed_paths.txt")
CLOCK = os.environ.get("PLACED_PATHS_CLOCK", "core_clk")
MATCH = os.environ.get("PLACED_PATHS_MATCH")          # endpoints listed in a section of their own
GRADE = os.environ.get("PLACED_PATHS_GRADE", "8")
SHOWN = 40
CELL_DELAYS = {
    # LUT, carry input to sum, carry through, flop clock to output, setup at DI or M
    "8": (0.180, 0.328, 0.056, 0.395, 0.0),
    "7": (0.208, 0.385, 0.063, 0.460, 0.0),
}
if GRADE not in CELL_DELAYS:
    raise RuntimeError(f"placed_paths: no cell delays for grade {GRADE}")
LUT_DELAY, CARRY_SUM_DELAY, CARRY_DELAY, FLOP_DELAY, SETUP = CELL_DELAYS[GRADE]
RAM_READ_DELAY = 0.45
BLOCK_RAM_DELAY = 2.60
UNCLOCKED = float("-inf")
CLOCK_PINS = ("CLK", "CLKA", "CLKB", "WCK")

sys.setrecursionlimit(100000)


def listed(container):
    # The iterators of this nextpnr build lack __iter__, so a plain for loop fails
    iterator = iter(container)
    values = []
    while True:
        try:
            values.append(next(iterator))
        except StopIteration:
            return values


cells = {name: cell for name, cell in listed(ctx.cells)}
pins = {name: {key: port for key, port in listed(cell.ports)} for name, cell in cells.items()}


def mode_of(cell):
    return {key: value for key, value in listed(cell.params)}.get("MODE", "LOGIC")


def connection_delay(net, cell_name, pin):
    if net.driver.cell is None or net.name.startswith("$PACKER"):
        return None
    for user in listed(net.users):
        if user.cell.name == cell_name and str(user.port) == pin:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    return 0.0


# ARRIVAL TIMES
arrival = {}
previous = {}


def output_arrival(name, pin):
    key = (name, pin)
    if key in arrival:
        return arrival[key]
    arrival[key] = 0.0
    cell = cells[name]
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        # Pins, the PLL lock and other unclocked outputs start no path, as in nextpnr
        start = {"TRELLIS_FF": FLOP_DELAY, "DP16KD": BLOCK_RAM_DELAY}.get(cell.type, UNCLOCKED)
        arrival[key] = start
        previous[key] = None
        return start

    mode = mode_of(cell)
    if cell.type == "TRELLIS_RAMW":
        # The write port cell only passes the write data and address on to its LUT RAMs
        inputs, delay = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"), 0.0
    elif pin == "FCO":
        inputs, delay = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "FCI"), CARRY_DELAY
    elif mode == "DPRAM":
        inputs, delay = ("A", "B", "C", "D"), RAM_READ_DELAY
    else:
        inputs, delay = ("A", "B", "C", "D", "FCI", "M"), CARRY_SUM_DELAY if mode == "CCU2" else LUT_DELAY
    worst, source = UNCLOCKED, None
    for input_pin in inputs:
        port = pins[name].get(input_pin)
        if port is None or port.net is None:
            continue
        wire = connection_delay(port.net, name, input_pin)
        if wire is None:
            continue
        driver = port.net.driver
        time = output_arrival(driver.cell.name, str(driver.port)) + wire
        time += CARRY_DELAY if input_pin == "FCI" else delay
        if time > worst:
            worst, source = time, (driver.cell.name, str(driver.port), input_pin, wire)
    arrival[key] = worst
    previous[key] = source
    return worst


# ENDPOINTS
endpoints = []
for name, cell in cells.items():
    lut_ram = cell.type == "TRELLIS_COMB" and mode_of(cell) == "DPRAM"
    if cell.type not in ("TRELLIS_FF", "DP16KD", "TRELLIS_RAMW") and not lut_ram:
        continue
    clock = next((pins[name][pin].net for pin in CLOCK_PINS if pin in pins[name] and pins[name][pin].net), None)
    if clock is None or CLOCK not in clock.name:
        continue
    for pin, port in pins[name].items():
        if str(port.type) != "PortType.PORT_IN" or port.net is None or pin in CLOCK_PINS:
            continue
        # A LUT RAM's read address pins feed its output without a clock
        if lut_ram and not pin.startswith(("WD", "WAD", "WRE")):
            continue
        wire = connection_delay(port.net, name, pin)
        if wire is None:
            continue
        driver = port.net.driver
        time = output_arrival(driver.cell.name, str(driver.port)) + wire + SETUP
        if time == UNCLOCKED:
            continue
        endpoints.append((time, name, pin, driver.cell.name, str(driver.port), wire))
endpoints.sort(reverse=True)
if not endpoints:
    raise RuntimeError(f"placed_paths: no {CLOCK} endpoints found")


# REPORT
def unit(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0] == "u_core" else parts[0]


lines = [f"{CLOCK}: {len(endpoints)} endpoints, worst {endpoints[0][0]:.2f} ns"]
histogram = collections.Counter(int(entry[0]) for entry in endpoints)
lines.append("endpoints per ns: " + ", ".join(f"{ns}: {count}" for ns, count in sorted(histogram.items())))
def path_of(name, pin, driver, driver_pin, wire):
    steps = [(name, pin, wire)]
    key = (driver, driver_pin)
    while previous.get(key):
        source_cell, source_pin, input_pin, source_wire = previous[key]
        steps.append((key[0], input_pin, source_wire))
        key = (source_cell, source_pin)
    return key[0], list(reversed(steps))


def listing(start, time, name, pin, steps):
    return [f"\n{time:.2f} ns  {start} -> {name}.{pin}"] + [
        f"    {wire_delay:5.2f} ns wire to {step}.{step_pin}" for step, step_pin, wire_delay in steps]


worst = endpoints[0][0]
pairs = collections.Counter()
near = collections.Counter()
shown = 0
for time, name, pin, driver, driver_pin, wire in endpoints:
    if time < worst - 2.0 and shown >= SHOWN:
        break
    start, steps = path_of(name, pin, driver, driver_pin, wire)
    pair = (unit(start), unit(name))
    if time >= worst - 2.0:
        near[pair] += 1
    pairs[pair] += 1
    if shown < SHOWN and pairs[pair] <= 2:
        shown += 1
        lines.extend(listing(start, time, name, pin, steps))
lines.append("\nendpoints within 2 ns of the worst, by start and end unit:")
lines.extend(f"    {count:5d}  {start} -> {end}" for (start, end), count in near.most_common())

if MATCH:
    chosen = [entry for entry in endpoints if re.search(MATCH, entry[1])]
    if not chosen:
        raise RuntimeError(f"placed_paths: no {CLOCK} endpoint matches {MATCH}")
    lines.append(f"\nworst paths into endpoints matching {MATCH}:")
    for time, name, pin, driver, driver_pin, wire in chosen[:10]:
        start, steps = path_of(name, pin, driver, driver_pin, wire)
        lines.extend(listing(start, time, name, pin, steps))
with open(REPORT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"placed_paths: {lines[0]}, written to {REPORT}")
sys.stdout.flush()

# Nothing is to be routed, and an exception would end nextpnr with an error.
os._exit(0)
