#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="files whose modules are already defined")
    parser.add_argument("--clock-gate", required=True, help="model of one clock-gate cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    defined = set()
    for path in args.models:
        with open(path) as handle:
            defined.update(MODULE.findall(handle.read()))

    with open(args.netlist) as handle:
        netlist = handle.read()
    defined.update(MODULE.findall(netlist))

    with open(args.clock_gate) as handle:
        gate_text = handle.read()
    gate_names = MODULE.findall(gate_text)
    if len(gate_names) != 1:
        sys.exit(f"error: {args.clock_gate} should hold one module, found {len(gate_names)}")
    defined.add(gate_names[0])

    # cells used, and whether any instance of them connects a pin
    used = {}
    for cell, _, first in INSTANCE.findall(netlist):
        if cell in KEYWORDS:
            continue
        used[cell] = used.get(cell, False) or first != ")"

    # Liberty gives no model for a clock gate's state table, so every gate size
    # takes the project's model under its own name. Taps have no pins at all.
    missing = sorted(cell for cell in used if cell not in defined)
    text = []
    unknown = []
    for cell in missing:
        if cell.startswith("ICG"):
            text.append(re.sub(r"\bmodule\s+" + re.escape(gate_names[0]) + r"\b", f"module {cell}", gate_text))
        elif not used[cell]:
            text.append(f"module {cell}();\nendmodule\n")
        else:
            unknown.append(cell)
    if unknown:
        sys.exit("error: no model for cells " + ", ".join(unknown))

    with open(args.out, "w") as handle:
        handle.write("// written by scripts/netlist_models.py\n\n")
        handle.write("\n".join(text))
    print(f"netlist models: {len(used)} cells used, {len(missing)} added ({', '.join(missing) or 'none'})")


if __name__ == "__main__":
    main()
