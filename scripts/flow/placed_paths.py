import collections
import os
import sys

# Run by nextpnr-ecp5 --pre-route on a placed netlist (--no-pack --no-place). nextpnr prints
# critical paths only after routing, so this walks the placed netlist with nextpnr's own
# estimate for every connection and fixed cell delays, and writes the worst core_clk paths.
# The cell delays are rough grade 8 figures and the result ranks paths rather than timing
# them: on one placement it read 8 % slower than nextpnr's post-placement estimate.

REPORT = os.environ.get("PLACED_PATHS", "placed_paths.txt")
CLOCK = os.environ.get("PLACED_PATHS_CLOCK", "core_clk")
SHOWN = 40
LUT_DELAY = 0.40
CARRY_SUM_DELAY = 0.45
CARRY_DELAY = 0.06
RAM_READ_DELAY = 0.45
FLOP_DELAY = 0.50
BLOCK_RAM_DELAY = 2.60
SETUP = 0.10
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
    if cell.type != "TRELLIS_COMB":
        start = {"TRELLIS_FF": FLOP_DELAY, "DP16KD": BLOCK_RAM_DELAY}.get(cell.type, 0.0)
        arrival[key] = start
        previous[key] = None
        return start

    mode = {key: value for key, value in listed(cell.params)}.get("MODE", "LOGIC")
    if pin == "FCO":
        inputs, delay = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "FCI"), CARRY_DELAY
    elif mode == "DPRAM":
        inputs, delay = ("A", "B", "C", "D"), RAM_READ_DELAY
    else:
        inputs, delay = ("A", "B", "C", "D", "FCI", "M"), CARRY_SUM_DELAY if mode == "CCU2" else LUT_DELAY
    worst, source = 0.0, None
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
    if cell.type not in ("TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
        continue
    clock = next((pins[name][pin].net for pin in CLOCK_PINS if pin in pins[name] and pins[name][pin].net), None)
    if clock is None or CLOCK not in clock.name:
        continue
    for pin, port in pins[name].items():
        if str(port.type) != "PortType.PORT_IN" or port.net is None or pin in CLOCK_PINS:
            continue
        wire = connection_delay(port.net, name, pin)
        if wire is None:
            continue
        driver = port.net.driver
        time = output_arrival(driver.cell.name, str(driver.port)) + wire + SETUP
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
        lines.append(f"\n{time:.2f} ns  {start} -> {name}.{pin}")
        lines.extend(f"    {wire_delay:5.2f} ns wire to {step}.{step_pin}" for step, step_pin, wire_delay in steps)
lines.append("\nendpoints within 2 ns of the worst, by start and end unit:")
lines.extend(f"    {count:5d}  {start} -> {end}" for (start, end), count in near.most_common())
with open(REPORT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"placed_paths: {lines[0]}, written to {REPORT}")
sys.stdout.flush()

# Nothing is to be routed, and an exception would end nextpnr with an error.
os._exit(0)
