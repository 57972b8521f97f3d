#!/usr/bin/env python3
"""Mask layers whose shapes differ between two GDS files of the block, layer by layer."""

import argparse
import hashlib
import re
import sys

import klayout.db as db


def layer_names(technology):
    """GDS layer and datatype to name, from the layer map of the kit's technology file."""
    with open(technology) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise SystemExit(f"mask_changes: no layer map in {technology}")
    return names


def cell_digest(layout, cell, index):
    digest = hashlib.sha256()
    shapes = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                    for shape in cell.shapes(index).each())
    if not shapes:
        return "", 0
    for text in shapes:
        digest.update(text.encode())
    return digest.hexdigest(), len(shapes)


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"mask_changes: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--technology", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allow", default="", help="comma-separated layer names that may differ")
    args = parser.parse_args()

    names = layer_names(args.technology)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    layers = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = None

    lines = [f"mask change list: {args.before} against {args.after}", ""]
    failures = []

    # placed cells: a change of any instance is a change of the base layers
    # the router's vias are cells named VIA_*, and stand with the wires
    def placements(layout, top):
        return sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in top.each_inst()
                      if not layout.cell(inst.cell_index).name.startswith("VIA_"))
    before_places = placements(before, before_top)
    after_places = placements(after, after_top)
    if before_places != after_places:
        changed = max(len(set(before_places) - set(after_places)), len(set(after_places) - set(before_places)))
        failures.append(f"{changed} cell placements differ")
    lines.append(f"cell placements: {len(before_places)} and {len(after_places)}, "
                 f"{'the same' if before_places == after_places else 'different'}")

    # cell layouts below the top
    differing_cells = []
    for cell in before.each_cell():
        if cell.cell_index() == before_top.cell_index() or cell.name.startswith("VIA_"):
            continue
        other = after.cell(cell.name)
        if other is None:
            differing_cells.append(cell.name)
            continue
        for key in layers:
            index = before.find_layer(*key)
            other_index = after.find_layer(*key)
            mine = cell_digest(before, cell, index) if index is not None else ("", 0)
            theirs = cell_digest(after, other, other_index) if other_index is not None else ("", 0)
            if mine != theirs:
                differing_cells.append(cell.name)
                break
    if differing_cells:
        failures.append(f"{len(differing_cells)} cell layouts differ: {' '.join(differing_cells[:10])}")
    lines.append(f"cell layouts below the top: {'the same' if not differing_cells else 'different'}")
    lines.append("")

    # wires, pins, fill and vias of the top cell, layer by layer
    def wiring(layout, top, index):
        if index is None:
            return None
        shapes = top.begin_shapes_rec(index)
        for child in top.each_child_cell():
            name = layout.cell(child).name
            if not name.startswith("VIA_"):
                shapes.unselect_cells(name)
        return shapes

    def polygons(shapes):
        found = set()
        if shapes is None:
            return found
        iterator = shapes.dup()
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_polygon() or shape.is_box() or shape.is_path():
                found.add(str(shape.polygon.transformed(iterator.trans())))
            else:
                found.add(f"{shape} {iterator.trans()}")
            iterator.next()
        return found

    lines.append(f"{'layer':12} {'gds':>7} {'shapes 2.0':>11} {'shapes 2.1':>11} {'removed':>8} {'added':>8} {'xor um2':>10}  mask")
    allowed = {name for name in args.allow.split(",") if name}
    changed_layers = []
    for key in sorted(layers):
        name = names.get(key, "unnamed")
        index = before.find_layer(*key)
        other_index = after.find_layer(*key)
        before_shapes = wiring(before, before_top, index)
        after_shapes = wiring(after, after_top, other_index)
        mine = polygons(before_shapes)
        theirs = polygons(after_shapes)
        removed = len(mine - theirs)
        added = len(theirs - mine)
        area = 0.0
        if removed or added:
            region = db.Region(before_shapes) if before_shapes is not None else db.Region()
            other_region = db.Region(after_shapes) if after_shapes is not None else db.Region()
            area = (region ^ other_region).area() * before.dbu * before.dbu
            changed_layers.append(name)
            if name not in allowed:
                failures.append(f"layer {name} changed, which the list of allowed layers lacks")
        state = "changed" if removed or added else "same"
        lines.append(f"{name:12} {key[0]:>3}/{key[1]:<3} {len(mine):>11} {len(theirs):>11} {removed:>8} {added:>8} "
                     f"{area:>10.3f}  {state}")
    lines.append("")
    lines.append(f"changed layers: {' '.join(changed_layers) if changed_layers else 'none'}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
