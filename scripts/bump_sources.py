#!/usr/bin/env python3
"""Prints the [power] sources of the sign-off configuration: the feed points on the
M9 straps under each supply bump of the integration notes."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=40.0, help="bump grid, um")
parser.add_argument("--first", type=float, nargs=2, default=(20.0, 20.0), help="centre of the first VDD bump, um")
parser.add_argument("--size", type=float, default=16.0, help="bump width, um")
parser.add_argument("--layer", default="M9")
parser.add_argument("--points", type=int, default=5, help="feed points along each strap under a bump")
args = parser.parse_args()

units = 1000
die = None
straps = {"VDD": [], "VSS": []}
with open(args.def_file) as handle:
    net = None
    in_special = False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif in_special and words[0] == "-":
            net = words[1]
        elif in_special and net in straps:
            # a vertical strap: LAYER WIDTH + SHAPE STRIPE ( x y0 ) ( * y1 )
            match = re.search(r"\b%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (-?\d+) \)" % args.layer, line)
            if match and match.group(4) in ("*", match.group(2)):
                width, x, y0, y1 = (int(match.group(index)) / units for index in (1, 2, 3, 5))
                straps[net].append((x, min(y0, y1), max(y0, y1), width))
if die is None or not straps["VDD"] or not straps["VSS"]:
    sys.exit("no die or no %s straps of VDD and VSS in %s" % (args.layer, args.def_file))

half = args.size / 2
sources = {"VDD": [], "VSS": []}
bumps = {"VDD": 0, "VSS": 0}
row = 0
y = args.first[1]
while y + half <= die[3]:
    column = 0
    x = args.first[0]
    while x + half <= die[2]:
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        under = [strap for strap in straps[net] if x - half <= strap[0] - strap[3] / 2 and strap[0] + strap[3] / 2 <= x + half
                 and strap[1] <= y - half and y + half <= strap[2]]
        if not under:
            sys.exit("the %s bump at (%.1f, %.1f) covers no %s strap of its net" % (net, x, y, args.layer))
        bumps[net] += 1
        for strap in under:
            for index in range(args.points):
                along = y - half + args.size * (index + 0.5) / args.points
                sources[net].append((strap[0], along))
        column += 1
        x += args.pitch
    row += 1
    y += args.pitch

print("# feed points under %d VDD and %d VSS bumps, written by scripts/bump_sources.py" % (bumps["VDD"], bumps["VSS"]))
for net in ("VDD", "VSS"):
    points = ", ".join('["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in sources[net])
    print("sources.%s = [%s]" % (net, points))
