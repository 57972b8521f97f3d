#!/usr/bin/env python3
"""Draws the routed block small: placed logic as grey density, SRAMs, and the clock
trunk wiring on M6 and M7."""
import argparse
import re
import struct
import sys
import zlib

import numpy

from layout_db import read_lef

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--scale", type=float, default=2.0, help="pixels a um")
parser.add_argument("--layers", default="M6,M7", help="layers of the clock trunk")
parser.add_argument("--mark", help="cell list or ECO edit list whose 'added' or 'use' cells are drawn in red")
parser.add_argument("--mark-prefix", help="cells whose name starts so are drawn in red")
parser.add_argument("--mark-size", type=int, default=1, help="half width in pixels of the square drawn at a marked cell")
args = parser.parse_args()

marked = set()
if args.mark:
    with open(args.mark) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in ("added", "use"):
                marked.add(words[1])
    if not marked:
        sys.exit("layout picture: no added or used cells in %s" % args.mark)

masters = read_lef(args.lef)
trunk_layers = set(args.layers.split(","))
tree_cell = re.compile(r"^(BUF|INV|HB)")
skip_cell = re.compile(r"^(FILLER|TAPCELL|DECAP)")

units = 1000
die = None
cells = []
components = {}
trunk = []
section = None
statement = ""
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section is not None:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = master
                    if master not in masters:
                        sys.exit("layout picture: %s of %s has no LEF" % (master, name))
                    size = masters[master]
                    width, height = (size.height, size.width) if orient in ("E", "W", "FE", "FW") else (size.width, size.height)
                    cells.append((master, int(x) / units, int(y) / units, width, height,
                                  name in marked or bool(args.mark_prefix and name.startswith(args.mark_prefix))))
            else:
                if "+ USE CLOCK" not in text:
                    continue
                head = text.split("+")[0]
                members = re.findall(r"\( (\S+) (\S+) \)", head)
                if all(component == "PIN" or tree_cell.match(components.get(component, "")) for component, _ in members):
                    for layer, x0, y0, x1, y1 in re.findall(r"(M\d) (?:TAPER )?\( (-?\d+) (-?\d+)(?: \d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: \d+)? \)", text):
                        if layer in trunk_layers:
                            x0, y0 = int(x0), int(y0)
                            x1 = x0 if x1 == "*" else int(x1)
                            y1 = y0 if y1 == "*" else int(y1)
                            trunk.append((x0 / units, y0 / units, x1 / units, y1 / units))
if die is None or not cells:
    sys.exit("layout picture: no die or no placed cells in %s" % args.def_file)
if not trunk:
    sys.exit("layout picture: no clock trunk wiring on %s" % "/".join(sorted(trunk_layers)))

# colours: 0 to 15 grey levels of cell density, then SRAM fill, SRAM edge, trunk, die edge
scale = args.scale
width = int(round((die[2] - die[0]) * scale)) + 1
height = int(round((die[3] - die[1]) * scale)) + 1
density = numpy.zeros((height, width))
image = numpy.zeros((height, width), dtype=numpy.uint8)
SRAM, EDGE, TRUNK, DIE, MARK = 16, 17, 18, 19, 20


def box(x0, y0, x1, y1):
    return (int((x0 - die[0]) * scale), int((y0 - die[1]) * scale), max(int((x0 - die[0]) * scale) + 1, int((x1 - die[0]) * scale)),
            max(int((y0 - die[1]) * scale) + 1, int((y1 - die[1]) * scale)))


macros = []
marks = []
for master, x, y, w, h, mark in cells:
    if mark:
        marks.append((x + w / 2, y + h / 2))
    if masters[master].kind == "BLOCK":
        macros.append((x, y, x + w, y + h))
    elif not skip_cell.match(master):
        left, bottom, right, top = box(x, y, x + w, y + h)
        density[bottom:top, left:right] += w * h * scale * scale / ((right - left) * (top - bottom))
image[:] = numpy.minimum(15, (density * 15 / 0.9).astype(int))
for x0, y0, x1, y1 in macros:
    left, bottom, right, top = box(x0, y0, x1, y1)
    image[bottom:top, left:right] = SRAM
    image[bottom:top, left] = image[bottom:top, right - 1] = EDGE
    image[bottom, left:right] = image[top - 1, left:right] = EDGE
for x0, y0, x1, y1 in trunk:
    left, bottom, right, top = box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    image[bottom:top + 1, left:right + 1] = TRUNK
for x, y in marks:
    column, row = int((x - die[0]) * scale), int((y - die[1]) * scale)
    size = args.mark_size
    image[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = MARK
if args.mark and len(marks) != len(marked):
    sys.exit("layout picture: %d of the %d marked cells are not placed in %s" % (len(marked) - len(marks), len(marked), args.def_file))
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = DIE
image = image[::-1]

palette = [(int(20 + 140 * level / 15),) * 3 for level in range(16)] + [(40, 70, 140), (120, 160, 230), (255, 200, 0), (255, 255, 255), (230, 30, 30)]


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                 + chunk(b"PLTE", bytes(value for colour in palette for value in colour))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print("layout picture %s, %d x %d pixels, %d cells, %d SRAMs, %d trunk segments, %d marked cells" % (args.png, width, height, len(cells), len(macros), len(trunk), len(marks)))
