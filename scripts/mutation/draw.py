#!/usr/bin/env python3
import argparse
import csv
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from faults import CONSTRAINT_OPERATORS, OPERATORS, RTL_OPERATORS  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "mutations.csv"
FIELDS = ["id", "file", "drawn_line", "occurrence", "anchor", "operator", "check", "status", "note"]

# The check that must catch a fault in each file group
CHECKS = [
    ("rtl/core/parse_", "parse-test"),
    ("rtl/core/buffer_", "buffer-test"),
    ("rtl/core/egress_", "buffer-test"),
    ("rtl/core/ecc_", "buffer-test"),
    ("rtl/core/address_", "fwd-test"),
    ("rtl/core/flow_table", "flow-test"),
    ("rtl/core/forwarding", "fwd-test"),
    ("rtl/core/cell_segmenter", "fwd-test"),
    ("rtl/core/port_arbiter", "fwd-test"),
    ("rtl/mac/", "mac-test"),
    ("constraints/", "pins-check"),
]


def check_for(path):
    for prefix, target in CHECKS:
        if path.startswith(prefix):
            return target
    return None


def candidates(paths, operator_names, ranges):
    found = []
    for path in paths:
        lines = (ROOT / path).read_text().splitlines()
        seen = {}
        for number, line in enumerate(lines, start=1):
            anchor = line.strip()
            occurrence = seen.get(anchor, 0)
            seen[anchor] = occurrence + 1
            if not anchor or anchor.startswith("//") or anchor.startswith("#"):
                continue
            if ranges and not any(path == file and first <= number <= last for file, first, last in ranges):
                continue
            usable = [name for name in operator_names if OPERATORS[name](line) is not None]
            if usable:
                found.append((path, number, occurrence, anchor, usable))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--rtl", type=int, default=2, help="faults to draw in the RTL")
    parser.add_argument("--constraints", type=int, default=1, help="faults to draw in the constraints")
    parser.add_argument("--within", action="append", default=[], metavar="FILE:FIRST-LAST",
                        help="draw only from these line ranges, for a change's new logic")
    args = parser.parse_args()

    ranges = []
    for text in args.within:
        file, span = text.rsplit(":", 1)
        first, last = span.split("-")
        ranges.append((file, int(first), int(last)))

    rows = []
    if TABLE.exists():
        with TABLE.open() as handle:
            rows = list(csv.DictReader(handle))
    generator = random.Random(args.seed)

    rtl_files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.sv")
                       if check_for(str(path.relative_to(ROOT))))
    groups = [(rtl_files, RTL_OPERATORS, args.rtl),
              (["constraints/switch.lpf"], CONSTRAINT_OPERATORS, args.constraints)]
    for paths, operator_names, count in groups:
        pool = candidates(paths, operator_names, ranges)
        if len(pool) < count:
            sys.exit(f"only {len(pool)} lines to draw {count} faults from")
        for _ in range(count):
            path, number, occurrence, anchor, usable = pool.pop(generator.randrange(len(pool)))
            rows.append({
                "id": str(len(rows) + 1),
                "file": path,
                "drawn_line": str(number),
                "occurrence": str(occurrence),
                "anchor": anchor,
                "operator": generator.choice(usable),
                "check": check_for(path),
                "status": "active",
                "note": f"drawn with seed {args.seed}",
            })

    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['id']:>3} {row['file']}:{row['drawn_line']} {row['operator']} -> {row['check']}")


if __name__ == "__main__":
    main()
