#!/usr/bin/env python3
import argparse
import copy
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "timing_report.py"


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    if "base" not in case:
        return case
    # A derived case is its base with a few values replaced, each named by its path of keys.
    base = load_case(Path(path).parent / case["base"])
    derived = copy.deepcopy(base)
    for keys, value in case["changes"]:
        target = derived
        for key in keys[:-1]:
            target = target[key]
        target[keys[-1]] = value
    for key in ("expect", "expect_lines", "database"):
        if key in case:
            derived[key] = case[key]
        else:
            derived.pop(key, None)
    return derived


def run(path, work):
    case = load_case(path)
    work.mkdir(parents=True, exist_ok=True)
    report, netlist = work / f"{path.stem}.report.json", work / f"{path.stem}.routed.json"
    report.write_text(json.dumps(case["report"]))
    netlist.write_text(json.dumps(case["netlist"]))
    command = [sys.executable, str(SCRIPT), str(report), "--netlist", str(netlist), "--grade", case["grade"],
               "--min-clocks", str(case["min_clocks"])]
    if "database" in case:
        command += ["--database", case["database"]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    (work / f"{path.stem}.out").write_text(result.stdout + result.stderr)

    problems = []
    expected_status = 0 if case["expect"] == "pass" else 1
    if result.returncode != expected_status:
        problems.append(f"exit status {result.returncode}, expected {expected_status}")
    for line in case.get("expect_lines", []):
        if line not in result.stdout:
            problems.append(f"missing output: {line}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--work", type=Path, default=Path("build/timing-selftest"))
    args = parser.parse_args()

    failed = 0
    for path in args.cases:
        try:
            problems = run(path, args.work)
        except (OSError, ValueError, KeyError, IndexError, TypeError, subprocess.TimeoutExpired) as error:
            problems = [f"case unusable: {error!r}"]
        for problem in problems:
            print(f"timing-selftest: {path.name}: {problem}")
        if problems:
            failed += 1
        else:
            print(f"timing-selftest: {path.name}: as expected")
    if failed:
        print(f"timing-selftest: FAIL: {failed} of {len(args.cases)} cases")
        sys.exit(1)
    print(f"timing-selftest: all {len(args.cases)} cases as expected")


if __name__ == "__main__":
    main()
