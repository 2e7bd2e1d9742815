#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

from check_pins import BANK_VOLTS, DEVICE_DB, IO_TYPE_VOLTS, PACKAGE, read_device, read_lpf
from make_lpf import read_table

ROOT = Path(__file__).resolve().parents[2]


def port_bits(netlist_path, top):
    # One name per bit, as nextpnr names the I/O cells
    netlist = json.loads(netlist_path.read_text())
    if top not in netlist.get("modules", {}):
        sys.exit(f"{netlist_path}: no module {top}")
    names = []
    for name, port in netlist["modules"][top]["ports"].items():
        width = len(port["bits"])
        if width == 1:
            names.append(name)
            continue
        offset = port.get("offset", 0)
        for index in range(width):
            bit = offset + width - 1 - index if port.get("upto") else offset + index
            names.append(f"{name}[{bit}]")
    return names


def ball_positions(path):
    database = json.loads(path.read_text())
    return {ball: (site["row"], site["col"]) for ball, site in database["packages"][PACKAGE].items()}


def pairs(items, option):
    result = {}
    for item in items:
        key, separator, value = item.partition("=")
        if not separator or not key or not value:
            sys.exit(f"{option} {item}: expected PORT=VALUE")
        if key in result:
            sys.exit(f"{option} {item}: {key} given twice")
        result[key] = value
    return result


def check(lpf_path, ports, balls, placed_balls, clocks):
    # Reads the LPF back on its own, so that a fault in the writer is caught too
    faults = []
    locate, io_type, frequency, _ = read_lpf(lpf_path, faults)
    for name, mhz in clocks.items():
        if frequency.get(name) != float(mhz):
            faults.append(f"clock {name} has no FREQUENCY of {mhz} MHz")
    for name, ball in placed_balls.items():
        if locate[name] != [ball]:
            faults.append(f"{name} is on {', '.join(locate[name]) or 'no ball'}, not on {ball}")
    for name in sorted(set(locate) | set(io_type) | set(frequency)):
        if name not in ports:
            faults.append(f"{name} is constrained but is not a port")
    users = {}
    for name in ports:
        if len(locate[name]) != 1:
            faults.append(f"{name} is located {len(locate[name])} times")
            continue
        if len(io_type[name]) != 1:
            faults.append(f"{name} has {len(io_type[name])} IO_TYPE settings")
            continue
        ball = locate[name][0]
        if ball in users:
            faults.append(f"ball {ball} is used by {users[ball]} and {name}")
        users[ball] = name
        if ball not in balls:
            faults.append(f"{name} is on {ball}, which is not a {PACKAGE} I/O ball")
            continue
        bank, function = balls[ball]
        if BANK_VOLTS.get(bank) != IO_TYPE_VOLTS.get(io_type[name][0]):
            faults.append(f"{name} is {io_type[name][0]} in bank {bank}, which runs at {BANK_VOLTS.get(bank)} V")
        if name in frequency and not function.startswith("PCLKT"):
            faults.append(f"clock {name} is on {ball} ({function or 'no clock function'}), not a PCLKT pin")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="Write an LPF that puts every top-level port of a unit on a pin of the pin table.")
    parser.add_argument("--netlist", required=True, type=Path, help="Yosys JSON netlist of the unit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--place", action="append", default=[], metavar="PORT=SIGNAL",
                        help="put PORT on the ball of SIGNAL in the pin table")
    parser.add_argument("--frequency", action="append", default=[], metavar="PORT=MHZ",
                        help="clock port, which must also be placed on a PCLKT ball")
    parser.add_argument("--io-type", default="LVCMOS25", help="standard of the balls given to other ports")
    parser.add_argument("--table", default=ROOT / "scripts/pins/pins.csv", type=Path)
    parser.add_argument("--device-db", default=DEVICE_DB, type=Path)
    parser.add_argument("--output", type=Path)
    parser.add_argument("--check", type=Path, metavar="LPF",
                        help="check LPF against the netlist, the placements, the clocks and the bank voltages")
    args = parser.parse_args()
    if (args.output is None) == (args.check is None):
        parser.error("give exactly one of --output and --check")

    ports = port_bits(args.netlist, args.top)
    rows = {row["signal"]: row for row in read_table(args.table)}
    place = pairs(args.place, "--place")
    frequency = pairs(args.frequency, "--frequency")
    if not args.device_db.is_file():
        sys.exit(f"device database {args.device_db} not found")
    balls = read_device(args.device_db)
    positions = ball_positions(args.device_db)

    # PLACED PORTS
    for port, signal in place.items():
        if port not in ports:
            sys.exit(f"--place {port}: {args.top} has no such port")
        if signal not in rows:
            sys.exit(f"--place {port}={signal}: {signal} is not in {args.table}")
    used = [rows[signal]["ball"] for signal in place.values()]
    if len(set(used)) != len(used):
        sys.exit("--place puts two ports on one ball")

    # CLOCKS ON PCLKT BALLS
    for port, mhz in frequency.items():
        if port not in place:
            sys.exit(f"--frequency {port}: a clock port must be placed with --place")
        ball = rows[place[port]]["ball"]
        function = balls.get(ball, (None, ""))[1]
        if not function.startswith("PCLKT"):
            sys.exit(f"clock {port} is on {ball} ({function or 'no clock function'}), not a PCLKT pin")
        try:
            float(mhz)
        except ValueError:
            sys.exit(f"--frequency {port}={mhz}: not a number")

    if args.check:
        if not args.check.is_file():
            sys.exit(f"{args.check} not found")
        faults = check(args.check, ports, balls, {port: rows[signal]["ball"] for port, signal in place.items()},
                       frequency)
        for fault in faults:
            print(f"FAULT {fault}")
        print(f"{args.check}: {len(ports)} ports checked, {len(faults)} faults")
        sys.exit(1 if faults else 0)

    # OTHER PORTS ON FREE DATA BALLS
    # Clock pins of the table are left out, so that a data port never takes a PCLKT ball.
    # The nearest balls to the placed ones are taken first, because the placer pulls the
    # unit toward its pins and far pins would stretch the unit's own paths.
    free = [row for row in rows.values()
            if row["io_type"] == args.io_type and not row["frequency_mhz"] and row["ball"] not in used]
    for row in free + [rows[signal] for signal in place.values()]:
        if row["ball"] not in positions:
            sys.exit(f"{row['ball']} of {row['signal']} is not a {PACKAGE} ball")
    if used:
        centre = [sum(positions[ball][axis] for ball in used) / len(used) for axis in (0, 1)]
        free.sort(key=lambda row: sum(abs(positions[row["ball"]][axis] - centre[axis]) for axis in (0, 1)))
    others = [port for port in ports if port not in place]
    if len(others) > len(free):
        sys.exit(f"{args.top} needs {len(others)} free {args.io_type} balls, the table has {len(free)}")

    lines = ["# CLOCKS"]
    lines += [f'FREQUENCY PORT "{port}" {mhz} MHZ;' for port, mhz in frequency.items()]
    for title, assignment in (("PLACED PORTS", [(port, rows[signal]) for port, signal in place.items()]),
                              ("OTHER PORTS", list(zip(others, free)))):
        lines += ["", f"# {title}"]
        for port, row in assignment:
            lines.append(f'LOCATE COMP "{port}" SITE "{row["ball"]}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={row["io_type"]};')
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
