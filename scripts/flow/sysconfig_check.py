#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TRELLIS = Path("/usr/local/share/trellis/database/ECP5")
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"

# Settings that would keep a configuration port, and its pins, after wake-up
PERSISTENCE = [
    ("EFB0_PICB0", "SYSCONFIG.SLAVE_SPI_PORT"),
    ("EFB2_PICB0", "SYSCONFIG.SLAVE_SPI_PORT"),
    ("EFB1_PICB1", "SYSCONFIG.MASTER_SPI_PORT"),
    ("EFB0_PICB0", "SYSCONFIG.SLAVE_PARALLEL_PORT"),
]


def fail(message):
    print(f"sysconfig_check: FAIL: {message}")
    sys.exit(1)


def enum_values(tile_type):
    # value -> set bits, for every config_enum of one tile type
    path = TRELLIS / "tiledata" / tile_type / "bits.db"
    enums, current = {}, None
    for line in path.read_text().splitlines():
        if line.startswith(".config_enum"):
            current = line.split()[1]
            enums[current] = {}
        elif current and line.strip():
            value, *bits = line.split()
            enums[current][value] = [bit for bit in bits if bit != "-"]
        else:
            current = None
    return enums


def unpacked_tiles(text):
    tiles, name = {}, None
    for line in text.splitlines():
        if line.startswith(".tile "):
            name = line.split()[1]
            tiles[name] = []
        elif line.startswith("."):
            name = None
        elif name and line.strip():
            tiles[name].append(line.strip())
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bitstream", type=Path)
    parser.add_argument("--pins", type=Path, default=Path("scripts/pins/pins.csv"))
    args = parser.parse_args()

    # DATABASE
    # An absent enum reads as its default only if that value sets no bits.
    try:
        for tile_type, setting in PERSISTENCE:
            values = enum_values(tile_type).get(setting)
            if values is None or values.get("DISABLE") != []:
                fail(f"{tile_type} {setting}: DISABLE is not the all-zero value in the database")
        iodb = json.loads((TRELLIS / DEVICE / "iodb.json").read_text())
        with open(args.pins, newline="") as handle:
            bank8 = [row for row in csv.DictReader(handle) if row["bank"] == "8"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"database or pin table unreadable: {error}")
    if not bank8:
        fail("no bank 8 pins in the pin table")

    # UNPACK
    with tempfile.TemporaryDirectory() as scratch:
        unpacked = Path(scratch) / "unpacked.config"
        repacked = Path(scratch) / "repacked.bit"
        for command in (["ecpunpack", "--input", str(args.bitstream), "--textcfg", str(unpacked)],
                        ["ecppack", "--compress", str(unpacked), str(repacked)]):
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{command[0]} failed: {result.stderr.strip()[-300:]}")
        # The decoded text stands for the bitstream only if it packs back to the same bytes
        if repacked.read_bytes() != args.bitstream.read_bytes():
            fail("the unpacked configuration does not pack back to the same bitstream")
        tiles = unpacked_tiles(unpacked.read_text())

    # PERSISTENCE SETTINGS
    by_type = {name.split(":")[1]: name for name in tiles}
    for tile_type, setting in PERSISTENCE:
        if tile_type not in by_type:
            fail(f"no {tile_type} tile in the bitstream")
        for line in tiles[by_type[tile_type]]:
            match = re.fullmatch(rf"enum: {re.escape(setting)} (\w+)", line)
            if match and match.group(1) != "DISABLE":
                fail(f"{by_type[tile_type]} has {setting} {match.group(1)}")
            if line.startswith("unknown:"):
                fail(f"{by_type[tile_type]} has undecoded bits: {line}")
        print(f"{by_type[tile_type]:24s} {setting:32s} DISABLE")

    # USER PINS
    metadata = {(item["row"], item["col"], item["pio"]): item for item in iodb["pio_metadata"]}
    for row in bank8:
        site = iodb["packages"][PACKAGE][row["ball"]]
        function = metadata[(site["row"], site["col"], site["pio"])].get("function", "")
        # A bottom-edge PIO pair keeps its bits in two tiles, the one of its column and the next
        prefixes = (f"MIB_R{site['row']}C{site['col']}:", f"MIB_R{site['row']}C{site['col'] + 1}:")
        found = [(name, line) for name in tiles if name.startswith(prefixes) for line in tiles[name]
                 if line.startswith(f"enum: PIO{site['pio']}.BASE_TYPE")]
        if not found:
            fail(f"{row['signal']} on {row['ball']} has no PIO{site['pio']} setting in {' or '.join(prefixes)}")
        tile, setting = found[0]
        print(f"{row['signal']:10s} {row['ball']:4s} {function:16s} {tile:22s} {setting[6:]}")
    print("sysconfig_check: every configuration port is released and every bank 8 pin is set as user I/O")


if __name__ == "__main__":
    main()
