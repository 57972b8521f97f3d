#!/usr/bin/env python3
"""Writes the bad pair of the mask change list: a cell moved and a shape on the gate layer."""

import argparse
import os

import klayout.db as db


def write(path, cell_x, gate_shape):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("amv")
    cell = layout.create_cell("INVx1_ASAP7_75t_L")
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 400, 1080))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(cell_x, 0)))
    via = layout.create_cell("VIA_VIA12")
    via.shapes(layout.layer(21, 0)).insert(db.Box(0, 0, 72, 72))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(2000, 2000)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 2000, 4000, 2072))
    if gate_shape:
        top.shapes(layout.layer(7, 0)).insert(db.Box(100, 100, 200, 900))
    layout.write(path)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
write(os.path.join(args.out, "before.gds"), 0, False)
write(os.path.join(args.out, "after.gds"), 216, True)
