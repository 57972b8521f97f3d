#!/usr/bin/env python3
import argparse
import re
import sys

from layout_db import read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--clock", action="append", required=True, help="clock port")
parser.add_argument("--layers", default="M6,M7", help="layers of the clock nets above the leaf buffers")
parser.add_argument("--access", type=float, default=1.0,
                    help="um of wire below those layers that each pin of a trunk net may take to reach its cell")
parser.add_argument("--report")
parser.add_argument("--list", help="file for the names of the trunk nets that break the rule, one a line")
args = parser.parse_args()

macros = read_lef(args.lef)
design = read_def(args.def_file, with_routes=True)
allowed = set(args.layers.split(","))
tree_cell = re.compile(r"^(BUF|INV|ICG|HB)")
failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# output net of each instance
driven = {}
for net in design.nets.values():
    for component, pin in net.connections:
        master = macros.get(design.components.get(component, ""))
        if master is not None and pin in master.outputs:
            driven[(component, pin)] = net.name

# the tree below each clock port: a leaf net has no buffer, inverter or clock gate
# among its loads, every other net is a trunk net
trunk, leaf = [], []
for port in args.clock:
    if port not in design.pins:
        fail("no port %s in the DEF" % port)
        continue
    pending, seen = [design.pins[port]], set()
    while pending:
        name = pending.pop()
        if name in seen or name not in design.nets:
            continue
        seen.add(name)
        net = design.nets[name]
        tree_loads = 0
        for component, pin in net.connections:
            if component == "PIN":
                continue
            master_name = design.components.get(component, "")
            master = macros.get(master_name)
            if master is None:
                fail("%s on clock net %s has no LEF" % (component, name))
                continue
            if pin in master.outputs:
                continue
            if tree_cell.match(master_name):
                tree_loads += 1
                for output in master.outputs:
                    if (component, output) in driven:
                        pending.append(driven[(component, output)])
        (trunk if tree_loads else leaf).append(net)

if not trunk:
    fail("no clock net above the leaf buffers")

layers = sorted({layer for net in trunk + leaf for layer in net.wire})
lines = ["layer %s" % " ".join(layers)]
for kind, nets in (("trunk", trunk), ("leaf", leaf)):
    totals = {layer: sum(net.wire.get(layer, 0.0) for net in nets) for layer in layers}
    lines.append("%s %d nets %s" % (kind, len(nets), " ".join("%s=%.1f" % (layer, totals[layer]) for layer in layers)))
unrouted = [net.name for net in trunk + leaf if not net.wire and not net.vias]
if unrouted:
    fail("%d clock nets have no routing, e.g. %s" % (len(unrouted), unrouted[0]))
access = 0.0
over = []
for net in trunk:
    below = {layer: length for layer, length in net.wire.items() if layer not in allowed and length > 0}
    if sum(below.values()) > args.access * len(net.connections):
        over.append(net.name)
        fail("trunk net %s has wire on %s, over %.1f um for its %d pins" % (
            net.name, ", ".join("%s (%.2f um)" % item for item in sorted(below.items())), args.access * len(net.connections), len(net.connections)))
    else:
        access += sum(below.values())
lines.append("pin access below %s on trunk nets within %.1f um a pin: %.1f um" % ("/".join(sorted(allowed)), args.access, access))
for line in lines:
    print(line)
if args.report:
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + ["FAIL " + message for message in failures]) + "\n")
if args.list:
    with open(args.list, "w") as handle:
        handle.write("".join(name + "\n" for name in over))
if failures:
    print("clock layer check: %d failures" % len(failures))
    sys.exit(1)
print("clock layer check: pass")
