#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="Liberty view of the block")
parser.add_argument("out", help="copy with one timing group's tables scaled")
parser.add_argument("--pin", required=True)
parser.add_argument("--timing-type", required=True, help="for example setup_rising")
parser.add_argument("--factor", type=float, required=True)
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.readlines()

# the pin group, then the timing groups inside it, by brace depth
pin_start = [number for number, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{']
if len(pin_start) != 1:
    sys.exit(f"scale_liberty_arc.py: {len(pin_start)} pin groups named {args.pin} in {args.source}")
depth = 0
timing_start = None
found = []
for number in range(pin_start[0], len(lines)):
    line = lines[number]
    if line.strip() == "timing() {" and depth == 1:
        timing_start = number
    depth += line.count("{") - line.count("}")
    if depth == 1 and timing_start is not None and line.strip() == "}":
        group = lines[timing_start:number + 1]
        if any(entry.strip() == f"timing_type : {args.timing_type};" for entry in group):
            found.append((timing_start, number))
        timing_start = None
    if depth == 0:
        break
if len(found) != 1:
    sys.exit(f"scale_liberty_arc.py: {len(found)} {args.timing_type} groups on pin {args.pin}")

# every number inside values(...) of that group
start, end = found[0]
inside = False
scaled = 0
for number in range(start, end + 1):
    line = lines[number]
    if "values(" in line:
        inside = True
    if inside:
        head, quote, rest = line.partition('"')
        if quote:
            body, closing, tail = rest.rpartition('"')
            numbers = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                             lambda match: f"{float(match.group()) * args.factor:.2f}", body)
            scaled += len(re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", body))
            lines[number] = head + quote + numbers + closing + tail
    if inside and ");" in line:
        inside = False
if not scaled:
    sys.exit(f"scale_liberty_arc.py: no table values in the {args.timing_type} group of {args.pin}")

with open(args.out, "w") as handle:
    handle.writelines(lines)
print(f"scaled {scaled} values of the {args.timing_type} group of {args.pin} by {args.factor}")
