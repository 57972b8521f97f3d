#!/usr/bin/env python3
import argparse
import re
import sys

from layout_db import read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--max-slvt-share", type=float, required=True)
parser.add_argument("--max-hold-share", type=float, required=True)
parser.add_argument("--max-utilization", type=float, required=True)
parser.add_argument("--hold-pattern", required=True, help="regular expression for the names of hold buffers")
parser.add_argument("--spare-pattern", default=r"^spare_\d{3}_(\d+|tie)$", help="regular expression for the names of spare cells")
parser.add_argument("--summary")
args = parser.parse_args()

macros = read_lef(args.lef)
design = read_def(args.def_file)
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


missing = sorted({master for master in design.components.values() if master not in macros})
if missing:
    fail("no LEF for masters: " + " ".join(missing[:10]))
if not design.rows:
    fail("the DEF has no rows")
if not design.components:
    fail("the DEF has no components")

hold = re.compile(args.hold_pattern)
spare = re.compile(args.spare_pattern)
cells = slvt = spares = 0
cell_area = hold_area = tap_area = macro_area = spare_area = 0.0
hold_count = 0
for name, master in design.components.items():
    macro = macros.get(master)
    if macro is None:
        continue
    area = macro.width * macro.height
    if macro.kind.startswith("BLOCK"):
        macro_area += area
    elif master.startswith(("FILLER", "DECAP")):
        continue
    elif master.startswith("TAPCELL") or macro.kind == "CORE WELLTAP":
        tap_area += area
    else:
        cells += 1
        cell_area += area
        # Spares are LVT and no hold buffers, so they stay out of both shares,
        # which they would only dilute.
        if spare.search(name):
            spares += 1
            spare_area += area
            continue
        if master.endswith("_SL"):
            slvt += 1
        if hold.search(name):
            hold_count += 1
            hold_area += area

core_x0 = min(row[0] for row in design.rows) if design.rows else 0.0
core_x1 = max(row[0] + row[2] for row in design.rows) if design.rows else 0.0
core_y0 = min(row[1] for row in design.rows) if design.rows else 0.0
row_height = min((macro.height for macro in macros.values() if macro.kind == "CORE"), default=0.27)
core_y1 = max(row[1] for row in design.rows) + row_height if design.rows else 0.0
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

if cells > spares and core_area > 0:
    slvt_share = slvt / (cells - spares)
    hold_share = hold_area / (cell_area - spare_area)
    utilization = (cell_area + tap_area + macro_area) / core_area
    lines = [
        "cells %d" % cells,
        "cell_area_um2 %.1f" % cell_area,
        "spare_cells %d" % spares,
        "spare_area_um2 %.1f" % spare_area,
        "slvt_cells %d" % slvt,
        "slvt_share %.4f" % slvt_share,
        "hold_buffers %d" % hold_count,
        "hold_buffer_area_um2 %.1f" % hold_area,
        "hold_buffer_share %.4f" % hold_share,
        "core_area_um2 %.1f" % core_area,
        "utilization %.4f" % utilization,
    ]
    for line in lines:
        print(line)
    if slvt_share > args.max_slvt_share:
        fail("SLVT cells are %.1f%% of %d cells, over %.0f%%" % (100 * slvt_share, cells - spares, 100 * args.max_slvt_share))
    if hold_share > args.max_hold_share:
        fail("hold buffers take %.1f%% of cell area (%d cells, %.1f um2), over %.0f%%" % (
            100 * hold_share, hold_count, hold_area, 100 * args.max_hold_share))
    if utilization > args.max_utilization:
        fail("utilization %.1f%% over %.0f%%" % (100 * utilization, 100 * args.max_utilization))
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines + ["FAIL " + message for message in failures]) + "\n")
else:
    fail("the DEF has no cells besides spares, or no core")
if failures:
    print("cell check: %d failures" % len(failures))
    sys.exit(1)
print("cell check: pass")
