import csv
import math
import os
import re
import sys
from collections import defaultdict

# Run by nextpnr-ecp5 --pre-place. Keeps each port's rx_clk and tx_clk logic in a
# rectangle beside the bank that holds its pins, and the core's carry chains and LUT
# RAM out of those rectangles. The core_clk halves of the FIFOs and every cell that
# also feeds core_clk logic stay with the core.

PIN_TABLE = os.environ.get("PIN_TABLE", "scripts/pins/pins.csv")
REPORT = os.environ.get("FLOORPLAN_REPORT")
NUM_PORTS = 12
LUT_FILL = 0.7                # share of a region's LUTs its port cells may need
FLOP_FILL = 0.6               # share of a region's tiles its flop control sets may need
CELLS_PER_TILE = 8            # LUTs, and separately flops, of one PLC tile
RAMW_SLOTS = 2                # a LUT RAM write port blocks both LUTs of its slice

PORT_PIN = re.compile(r"rgmii_(rxc|rx_ctl|rxd|txc|tx_ctl|txd)\[(\d+)\]$")
RX_CLOCK = re.compile(r"(?:^|\.)rx_clk\[(\d+)\]$")
TX_PORT = re.compile(r"^g_port\[(\d+)\]\.u_tx_port\.")
FREE = "free"

sys.setrecursionlimit(20000)


def listed(container):
    # The iterators of this nextpnr build lack __iter__, so a plain for loop fails
    iterator = iter(container)
    values = []
    while True:
        try:
            values.append(next(iterator))
        except StopIteration:
            return values


def fail(message):
    raise RuntimeError(f"floorplan: {message}")


# PIN PLAN
bank_of_port = {}
pins_of_bank = defaultdict(list)
with open(PIN_TABLE, newline="") as handle:
    for row in csv.DictReader(handle):
        match = PORT_PIN.fullmatch(row["signal"])
        if not match:
            continue
        kind, index = match.group(1), int(match.group(2))
        port = index // 4 if kind in ("rxd", "txd") else index
        pins_of_bank[row["bank"]].append(row["signal"])
        if kind == "rxc":
            bank_of_port[port] = row["bank"]
if sorted(bank_of_port) != list(range(NUM_PORTS)):
    fail(f"pin table gives receive clocks for ports {sorted(bank_of_port)}")

# DEVICE GRID
logic_tiles = set()
for bel in listed(ctx.getBels()):
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        location = ctx.getBelLocation(bel)
        logic_tiles.add((location.x, location.y))
grid_x = (min(x for x, _ in logic_tiles), max(x for x, _ in logic_tiles))
grid_y = (min(y for _, y in logic_tiles), max(y for _, y in logic_tiles))

# PIN SITES
pin_sites = defaultdict(list)
for bank, signals in pins_of_bank.items():
    for signal in signals:
        name = f"{signal}$tr_io"
        site = {key: value for key, value in listed(ctx.cells[name].attrs)}.get("BEL") if name in ctx.cells else None
        if not site:
            fail(f"no located I/O cell {name}")
        location = ctx.getBelLocation(str(site))
        pin_sites[bank].append((location.x, location.y))

# CLOCK DOMAIN OF EVERY CELL
# A flop belongs to the region of its clock. A LUT, carry or LUT RAM cell belongs to a
# region only if every flop it reaches through logic does. Block RAM, I/O registers and
# clock cells are placed by other rules and count for neither side.
region_of_port = {port: f"bank{bank}" for port, bank in bank_of_port.items()}
cells = {name: cell for name, cell in listed(ctx.cells)}


def net_of(cell, pin):
    port = {key: port for key, port in listed(cell.ports)}.get(pin)
    return port.net if port is not None else None


def flop_region(name, cell):
    clock = net_of(cell, "CLK")
    if clock is None:
        return FREE
    match = RX_CLOCK.search(clock.name)
    if match:
        return region_of_port[int(match.group(1))]
    if clock.name.endswith("tx_clk"):
        port = TX_PORT.match(name)
        return region_of_port[int(port.group(1))] if port else FREE
    return FREE


reach = {}


def reached(name):
    if name in reach:
        return reach[name]
    reach[name] = set()
    found = set()
    for _, port in listed(cells[name].ports):
        if port.net is None or str(port.type) != "PortType.PORT_OUT":
            continue
        for user in listed(port.net.users):
            kind = user.cell.type
            if kind == "TRELLIS_FF":
                found.add(flop_region(user.cell.name, user.cell))
            elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                found |= reached(user.cell.name)
    reach[name] = found
    return found


# A flop that synthesis has shared between ports is named after one of them but drives
# all, so it is left free when its loads lie in another port's region.
decided = {}
for name, cell in cells.items():
    if cell.type == "TRELLIS_FF":
        region = flop_region(name, cell)
        if region != FREE and reached(name) - {region, FREE}:
            region = FREE
        decided[name] = {region}
    elif cell.type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        decided[name] = reached(name)

# CELLS THAT SHARE A SLICE
# A carry chain, a LUT RAM and a LUT packed with its flop move as one cluster, so
# they take one decision between them.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


def join(first, second):
    parent[root(first)] = root(second)


BOUND_INPUTS = {"FCI", "DI", "WCK", "WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD0", "WD1", "WD"}
for name, cell in cells.items():
    if name not in decided:
        continue
    for key, port in listed(cell.ports):
        if port.net is None or str(port.type) != "PortType.PORT_OUT":
            continue
        for user in listed(port.net.users):
            if user.cell.name in decided and str(user.port) in BOUND_INPUTS:
                joined = cell.type == "TRELLIS_RAMW" or key == "FCO" or user.cell.type == "TRELLIS_FF"
                if joined:
                    join(name, user.cell.name)

groups = defaultdict(list)
for name in decided:
    groups[root(name)].append(name)

# A cluster with cells of one port goes with that port, even where one of its cells also
# feeds the core, because the placer cannot split a carry chain or LUT RAM between regions.
# The transmit FIFOs' LUT RAMs stay in the core. Each takes a whole tile, and in a bank
# region crowded with single cells the legaliser finds no free tile for them.
assignment = {}
for members in groups.values():
    if any(cells[name].type == "TRELLIS_RAMW" for name in members):
        continue
    regions = set().union(*(decided[name] for name in members))
    banks = regions - {FREE}
    if len(banks) == 1 and (FREE not in regions or len(members) > 1):
        region = next(iter(banks))
        for name in members:
            assignment[name] = region

# REGION SIZES
# Every flop of a PLC tile shares one clock and one LSR net, so a region needs a tile
# for every eight flops of each clock and LSR pair, whatever its flop count says.
def net_name(cell, pin):
    net = net_of(cell, pin)
    return net.name if net is not None else None


def lut_slots_of(cell):
    return RAMW_SLOTS if cell.type == "TRELLIS_RAMW" else 1


lut_slots = defaultdict(int)
flop_sets = defaultdict(lambda: defaultdict(int))
for name, region in assignment.items():
    kind = cells[name].type
    if kind == "TRELLIS_FF":
        flop_sets[region][(net_name(cells[name], "CLK"), net_name(cells[name], "LSR"))] += 1
    else:
        lut_slots[region] += lut_slots_of(cells[name])
flop_tiles = {region: sum(math.ceil(count / CELLS_PER_TILE) for count in sets.values())
              for region, sets in flop_sets.items()}
for port, region in region_of_port.items():
    if flop_tiles.get(region, 0) == 0 or lut_slots[region] == 0:
        fail(f"no rx_clk or tx_clk cells found for port {port}")


def rectangle(bank, tiles_needed):
    xs = [x for x, _ in pin_sites[bank]]
    ys = [y for _, y in pin_sites[bank]]
    for depth in range(1, (grid_x[1] - grid_x[0]) // 2):
        if max(xs) < grid_x[0]:
            box = (grid_x[0], min(ys), grid_x[0] + depth - 1, max(ys))
        elif min(xs) > grid_x[1]:
            box = (grid_x[1] - depth + 1, min(ys), grid_x[1], max(ys))
        elif max(ys) < grid_y[0]:
            box = (min(xs), grid_y[0], max(xs), grid_y[0] + depth - 1)
        elif min(ys) > grid_y[1]:
            box = (min(xs), grid_y[1] - depth + 1, max(xs), grid_y[1])
        else:
            fail(f"bank {bank} pins are not on one edge")
        tiles = sum(1 for x, y in logic_tiles if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        if tiles >= tiles_needed:
            return box, tiles
    fail(f"bank {bank} needs {tiles_needed} tiles, more than half the die")


lines = ["region   x0   y0   x1   y1  tiles  lut_slots  flop_tiles  lut_fill  flop_fill"]
port_tiles = set()
bank_boxes = {}
for bank in sorted(set(bank_of_port.values()), key=int):
    region = f"bank{bank}"
    needed = math.ceil(max(lut_slots[region] / CELLS_PER_TILE / LUT_FILL, flop_tiles[region] / FLOP_FILL))
    (x0, y0, x1, y1), tiles = rectangle(bank, needed)
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    bank_boxes[region] = (x0, y0, x1, y1)
    inside = {(x, y) for x, y in logic_tiles if x0 <= x <= x1 and y0 <= y <= y1}
    if inside & port_tiles:
        fail(f"{region} overlaps another bank's region")
    port_tiles |= inside
    lines.append(f"{region:7s} {x0:4d} {y0:4d} {x1:4d} {y1:4d}  {tiles:5d}  {lut_slots[region]:9d}  "
                 f"{flop_tiles[region]:10d}  {lut_slots[region] / (tiles * CELLS_PER_TILE):8.2f}  "
                 f"{flop_tiles[region] / tiles:9.2f}")

# BLOCK RAM SITES
ram_sites = defaultdict(list)
for bel in listed(ctx.getBels()):
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_sites[location.y].append((location.x, str(bel)))
ram_rows = sorted(ram_sites)

# HOLD ROWS
# A flop in the logic row just above a block RAM row can reach the RAM's data inputs on a
# wire of about 0.07 ns. On grade 7 that leaves 0.465 ns from the clock edge against the
# RAM's 0.228 ns data hold and the 0.3 ns allowed for global skew, so hold fails there. Every
# flop that drives a block RAM data input, with the cluster it belongs to, is kept out of
# those rows. The next shortest route, from the row below, arrives at 0.69 ns.
hold_rows = {y - 1 for y in ram_rows}

ram_input_groups = set()
for name, cell in cells.items():
    if cell.type != "DP16KD":
        continue
    for key, port in listed(cell.ports):
        if str(key).startswith("DI") and port.net is not None and port.net.driver.cell is not None:
            driver = port.net.driver.cell
            if driver.type == "TRELLIS_FF" and driver.name in decided:
                ram_input_groups.add(root(driver.name))
if not ram_input_groups:
    fail("no flop drives a block RAM data input")

# CORE REGION
# The strict legaliser never rips up a placed carry chain or LUT RAM, so core clusters
# that spread into a bank region would leave its port cells no site. Core flops stay out
# as well, because a core flop makes its whole tile unusable for a port flop (one clock
# and LSR per tile) and the legaliser displaces only the cell on the site it wants.
# Single core LUTs may still use a bank region's spare sites. Each region also has a
# copy without the hold rows, for the clusters that drive block RAM data inputs.
LOGIC_BELS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
core_tiles = sorted(logic_tiles - port_tiles)
ctx.createRectangularRegion("core", *core_tiles[0], *core_tiles[0])
hold_regions = set()
for bel in listed(ctx.getBels()):
    if ctx.getBelType(bel) not in LOGIC_BELS:
        continue
    location = ctx.getBelLocation(bel)
    tile = (location.x, location.y)
    if tile in port_tiles:
        region = next((name for name, box in bank_boxes.items()
                       if box[0] <= tile[0] <= box[2] and box[1] <= tile[1] <= box[3]), None)
        if region is None:
            fail(f"tile {tile} lies in no region")
    else:
        region = "core"
        ctx.addBelToRegion("core", bel)
    if location.y in hold_rows:
        continue
    if f"{region}_hold" not in hold_regions:
        ctx.createRectangularRegion(f"{region}_hold", *tile, *tile)
        hold_regions.add(f"{region}_hold")
    ctx.addBelToRegion(f"{region}_hold", bel)


def region_for(name, region):
    return f"{region}_hold" if root(name) in ram_input_groups else region


def held_in_core(cell):
    if cell.type in ("TRELLIS_RAMW", "TRELLIS_FF"):
        return True
    return cell.type == "TRELLIS_COMB" and any(net_of(cell, pin) is not None for pin in ("FCI", "FCO", "WRE"))


# CORE RESET
# The core reset flop asserts every receive port's reset request at once, through a LUT in
# the port's region, and the routed delay from the flop to the port's reset bridge is bounded
# by one rx_clk period (specification, "Clock crossings"). Left to the placer it stood 142
# tiles from port 4's LUT on grade 7 seed 3 of the netlist of 2bc4c11 (8.23 ns). It is fixed
# on a flop site of the core tile whose largest distance to a bank region is least. A region
# of five by five tiles around that tile was tried first: on grade 8 seed 4 the strict
# legaliser found no site there and did not end.
CORE_RESET_NET = "core_reset"
nets = {name: net for name, net in listed(ctx.nets)}
if CORE_RESET_NET not in nets or nets[CORE_RESET_NET].driver.cell is None \
        or nets[CORE_RESET_NET].driver.cell.type != "TRELLIS_FF":
    fail(f"no flop drives the net {CORE_RESET_NET}")
core_reset_flop = nets[CORE_RESET_NET].driver.cell.name


def farthest(tile, box):
    return max(abs(tile[0] - box[0]), abs(tile[0] - box[2])) + max(abs(tile[1] - box[1]), abs(tile[1] - box[3]))


centre = min(core_tiles, key=lambda tile: (max(farthest(tile, box) for box in bank_boxes.values()), tile))
centre_sites = sorted(str(bel) for bel in listed(ctx.getBels()) if ctx.getBelType(bel) == "TRELLIS_FF"
                      and (ctx.getBelLocation(bel).x, ctx.getBelLocation(bel).y) == centre)
if not centre_sites:
    fail(f"no flop site in tile {centre}")
cells[core_reset_flop].setAttr("BEL", centre_sites[0])
ctx.bindBel(centre_sites[0], cells[core_reset_flop], STRENGTH_USER)
lines.append(f"core reset: {core_reset_flop} on {centre_sites[0]}, at most "
             f"{max(farthest(centre, box) for box in bank_boxes.values())} tiles from a corner of a bank region")

for name, region in sorted(assignment.items()):
    ctx.constrainCellToRegion(name, region_for(name, region))
core_cells = [name for name, cell in cells.items()
              if cell.type in LOGIC_BELS and name not in assignment and not cell.bel and held_in_core(cell)
              and name != core_reset_flop]
for name in core_cells:
    ctx.constrainCellToRegion(name, region_for(name, "core"))
held_apart = sum(1 for name in list(assignment) + core_cells if root(name) in ram_input_groups)
lines.append(f"hold rows {sorted(hold_rows)}: {held_apart} cells of {len(ram_input_groups)} clusters "
             f"that drive block RAM data inputs kept out of them")

# TABLE BLOCK RAMS
# The address and flow tables are laid along the two lowest block RAM rows by the entry
# bits that each RAM holds, with every way's RAM of one bit slice side by side. A key bit,
# a write data bit and a read slot's multiplexer then stay within one slice, where the
# placer's own order spread each of them along the whole row.
FLOW_RAM = re.compile(r"u_core\.u_flow\.ways\[(\d+)\]\.memory\.g_undefined\.storage\.0\.(\d+)$")
ADDRESS_RAM = re.compile(r"u_core\.u_address\.memory_([ab])\.g_undefined\.storage\.0\.(\d+)$")
ADDRESS_SLICES = 4            # 18-bit RAMs per 72-bit address table entry

flow_rams = []
address_rams = []
for name, cell in cells.items():
    if cell.type != "DP16KD":
        continue
    match = FLOW_RAM.fullmatch(name)
    if match:
        flow_rams.append(((int(match.group(2)), int(match.group(1))), name))
    match = ADDRESS_RAM.fullmatch(name)
    if match:
        index = int(match.group(2))
        address_rams.append(((index % ADDRESS_SLICES, match.group(1), index // ADDRESS_SLICES), name))
if len(flow_rams) != 30 or len(address_rams) != 32:
    fail(f"found {len(flow_rams)} flow and {len(address_rams)} address table block RAMs, expected 30 and 32")


def lay(rams, sites):
    for (_, name), (_, bel) in zip(sorted(rams), sites):
        cells[name].setAttr("BEL", bel)
        ctx.bindBel(bel, cells[name], STRENGTH_USER)


lay(flow_rams, sorted(ram_sites[ram_rows[-1]])[:len(flow_rams)])
lay(address_rams, sorted(ram_sites[ram_rows[-2]])[-len(address_rams):])
lines.append(f"tables: {len(flow_rams)} flow table RAMs in row {ram_rows[-1]}, "
             f"{len(address_rams)} address table RAMs in row {ram_rows[-2]}, by bit slice")

core_luts = sum(lut_slots_of(cell) for name, cell in cells.items()
                if cell.type in ("TRELLIS_COMB", "TRELLIS_RAMW") and name not in assignment)
lines.append(f"core: {len(core_tiles)} tiles outside the bank regions, {core_luts} LUT slots of core logic, "
             f"fill {core_luts / (len(core_tiles) * CELLS_PER_TILE):.2f} if none used a bank region")
lines.append(f"{len(assignment)} cells in bank regions, {len(core_cells)} flop, carry and LUT RAM cells in the core region")
print("\n".join(f"floorplan: {line}" for line in lines))
if REPORT:
    with open(REPORT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
