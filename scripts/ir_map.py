#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy

from layout_db import read_lef

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
SCALE = 3  # pixels per um

parser = argparse.ArgumentParser()
parser.add_argument("voltage_csv", help="NET.voltage.csv of the sign-off run's ir check")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and the SRAM outlines")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--nominal", type=float, required=True, help="the rail's own voltage in V")
parser.add_argument("--supply", type=float, required=True, help="supply voltage in V that the drop is a share of")
parser.add_argument("--png", required=True)
parser.add_argument("--full-scale", type=float, help="drop in mV at the top of the colour scale, default the rail's worst")
args = parser.parse_args()


def stop(message):
    print("ir map: " + message)
    sys.exit(1)


# terminal voltages
if not os.path.isfile(args.voltage_csv):
    stop("no file %s" % args.voltage_csv)
rail = os.path.basename(args.voltage_csv).split(".")[0]
rows = []
with open(args.voltage_csv, newline="") as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None or tuple(column.strip() for column in header) != COLUMNS:
        stop("%s line 1 is not the header %s" % (args.voltage_csv, ",".join(COLUMNS)))
    for number, row in enumerate(reader, 2):
        if len(row) != len(COLUMNS):
            stop("%s line %d has %d fields, not %d" % (args.voltage_csv, number, len(row), len(COLUMNS)))
        try:
            rows.append((row[0].replace("\\", ""), row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
        except ValueError:
            stop("%s line %d has a field that is not a number: %s" % (args.voltage_csv, number, ",".join(row)))
if not rows:
    stop("%s has no voltages" % args.voltage_csv)
x = numpy.array([row[3] for row in rows])
y = numpy.array([row[4] for row in rows])
drop = numpy.abs(numpy.array([row[5] for row in rows]) - args.nominal)
if not numpy.all(numpy.isfinite(drop)):
    stop("%s has a voltage that is not finite" % args.voltage_csv)

worst = float(drop.max())
print("rail %s, %d terminals, nominal %.3f V, from %s" % (rail, len(rows), args.nominal, args.voltage_csv))
print("worst drop %.2f mV, %.3f%% of %.2f V" % (worst * 1e3, 100 * worst / args.supply, args.supply))
print("mean drop %.2f mV" % (drop.mean() * 1e3))
for rank, index in enumerate(numpy.argsort(-drop, kind="stable")[:10], 1):
    instance, terminal, layer = rows[index][:3]
    print("worst point %d: %.2f mV at %s/%s on %s (%.3f, %.3f) um" % (
        rank, drop[index] * 1e3, instance, terminal, layer, x[index], y[index]))

# die and SRAM outlines
macros = read_lef(args.lef)
units, die, outlines = 1000, None, []
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) / units for value in re.findall(r"-?\d+", line)[:4]]
        elif line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        if match.group(2) not in macros:
            stop("%s of %s has no LEF" % (match.group(2), match.group(1)))
        if macros[match.group(2)].kind.startswith("BLOCK"):
            width, height = macros[match.group(2)].width, macros[match.group(2)].height
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(match.group(3)) / units, int(match.group(4)) / units
            outlines.append((left, bottom, left + width, bottom + height))
if die is None:
    stop("%s has no DIEAREA" % args.def_file)
outside = numpy.count_nonzero((x < die[0]) | (x > die[2]) | (y < die[1]) | (y > die[3]))
if outside:
    stop("%d terminals of %s lie outside the die of %s" % (outside, args.voltage_csv, args.def_file))
top = args.full_scale / 1e3 if args.full_scale else worst
print("colour scale from 0 mV (blue) to %.2f mV (red), bar at the right; die and %d SRAM outlines in black" % (top * 1e3, len(outlines)))

# worst drop in each square um, drawn SCALE pixels a um with a margin and a colour bar
levels = 64
grid_width, grid_height = int(numpy.ceil(die[2] - die[0])), int(numpy.ceil(die[3] - die[1]))
grid = numpy.full((grid_height, grid_width), -1.0)
across = numpy.clip((x - die[0]).astype(int), 0, grid_width - 1)
down = numpy.clip((die[3] - y).astype(int), 0, grid_height - 1)
numpy.maximum.at(grid, (down, across), drop)
shade = numpy.where(grid < 0, levels, numpy.minimum(levels - 1, (grid / max(top, 1e-12) * levels).astype(int)))
margin, bar = 6, 16
map_height, map_width = grid_height * SCALE, grid_width * SCALE
image = numpy.full((map_height + 2 * margin, map_width + 3 * margin + bar), levels + 2, dtype=numpy.uint8)
image[margin:margin + map_height, margin:margin + map_width] = numpy.kron(shade, numpy.ones((SCALE, SCALE), dtype=int))
ramp = levels - 1 - numpy.arange(map_height) * levels // map_height
image[margin:margin + map_height, -margin - bar:-margin] = ramp[:, None]


def frame(left, bottom, right, top):
    x0, x1 = margin + round((left - die[0]) * SCALE), margin + round((right - die[0]) * SCALE) - 1
    y0, y1 = margin + round((die[3] - top) * SCALE), margin + round((die[3] - bottom) * SCALE) - 1
    image[y0:y1 + 1, [x0, x1]] = levels + 1
    image[[y0, y1], x0:x1 + 1] = levels + 1


frame(*die)
for outline in outlines:
    frame(*outline)

# palette: blue, cyan, green, yellow, red, then no data, outline and background
stops = numpy.array([(0, 0, 255), (0, 255, 255), (0, 200, 0), (255, 255, 0), (255, 0, 0)], dtype=float)
palette = []
for position in numpy.linspace(0, len(stops) - 1, levels):
    low = min(int(position), len(stops) - 2)
    palette.append(stops[low] + (stops[low + 1] - stops[low]) * (position - low))
palette += [(210, 210, 210), (0, 0, 0), (255, 255, 255)]


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


height, width = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                 + chunk(b"PLTE", bytes(int(round(value)) for colour in palette for value in colour))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print("drop map %s, %d x %d pixels" % (args.png, width, height))
