#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: murphi_trace_steps.py CHECKER_LOG")

lines = open(sys.argv[1]).read().split("\n")
starts = [number for number, line in enumerate(lines) if "error trace for" in line]
if not starts:
    sys.exit("no error trace in " + sys.argv[1])

SIDE_NAME = {"0": "W", "1": "R"}
state = {}
steps = []


# Write open, write reset, read open and read reset after a step
def outputs():
    bits = ""
    for side in "01":
        def value(field):
            return state.get("side[%s].%s" % (side, field)) == "true"
        reset = value("chain[2]") or value("waiting[2]") or value("peer_second[0]")
        bits += ("1" if value("open_second") else "0") + ("1" if reset else "0")
    return bits


for line in lines[starts[0]:]:
    if line.startswith("----------") or line.startswith("End of the error trace"):
        if steps and steps[-1].endswith("="):
            steps[-1] += outputs()
        if line.startswith("End"):
            break
        continue

    match = re.match(r"(side\[\d\]\.[\w\[\]]+):(\w+)$", line.strip())
    if match:
        state[match.group(1)] = match.group(2)
        continue

    match = re.match(r'Rule "clock edge", s: (\d), (.*) fired\.', line)
    if match:
        choices = [name for name, value in re.findall(r"(\w+): (\w+)", match.group(2)) if value == "true"]
        steps.append(" ".join(["edge", SIDE_NAME[match.group(1)]] + choices + ["="]))
        continue
    match = re.match(r'Rule "request (rises|falls)", s: (\d) fired\.', line)
    if match:
        steps.append("%s %s =" % ("rise" if match.group(1) == "rises" else "fall", SIDE_NAME[match.group(2)]))
        continue
    match = re.match(r'Rule "write clock (stops|starts)" fired\.', line)
    if match:
        steps.append("%s W =" % ("stop" if match.group(1) == "stops" else "start"))
        continue
    match = re.match(r"Startstate 1, fast: (\d) fired\.", line)
    if match:
        steps.append("start %s faster =" % SIDE_NAME[match.group(1)])

print(",\n".join('"%s"' % step for step in steps))
