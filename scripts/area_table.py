#!/usr/bin/env python3
"""Table of cell area by kind and by step, one column a saved stage, from the
reports of scripts/area_breakdown.tcl. Writes reStructuredText."""
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="STAGE=FILE")
parser.add_argument("--out", required=True)
args = parser.parse_args()

stages = []
figures = {}
for item in args.reports:
    stage, _, path = item.partition("=")
    if not path or not os.path.isfile(path):
        sys.exit(f"error: no report for {item}")
    stages.append(stage)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 4:
                sys.exit(f"error: {path}:{number}: cannot read '{line.strip()}'")
            group, name, count, area = words[0], " ".join(words[1:-2]), int(words[-2]), float(words[-1])
            figures.setdefault((group, name), {})[stage] = (count, area)
    if ("kind", "flops") not in figures or stage not in figures[("kind", "flops")]:
        sys.exit(f"error: {path} has no flops")

rows = [("kind", name) for name in ("flops", "logic", "repeaters", "ties", "taps")]
rows += sorted(key for key in figures if key[0] == "step")
rows += sorted(key for key in figures if key[0] == "hold_end")
labels = {"kind": "", "step": "repeaters by step: ", "hold_end": "hold buffers ending at: "}

lines = [".. list-table::", "   :header-rows: 1", "", "   * - um2 (cells)"]
lines += [f"     - {stage}" for stage in stages]
for key in rows:
    lines.append(f"   * - {labels[key[0]]}{key[1]}")
    for stage in stages:
        count, area = figures.get(key, {}).get(stage, (0, 0.0))
        lines.append(f"     - {area:,.0f} ({count:,})")
lines.append("   * - cell area without taps")
for stage in stages:
    total = sum(figures.get(("kind", kind), {}).get(stage, (0, 0.0))[1] for kind in ("flops", "logic", "repeaters", "ties"))
    lines.append(f"     - {total:,.0f}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
