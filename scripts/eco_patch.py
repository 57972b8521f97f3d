#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the block.

Registers keep their names from one synthesis to the next, while gate and net
names do not. Every net is given a signature of the logic that drives it, down
to registers, ports and macro outputs. A register, macro input or output port
whose signature differs between the two netlists has a changed fan-in cone.
The gates of those cones whose signature the old netlist lacks are new cells;
the rest of each cone is taken from a gate that the old netlist already has.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC")
CLOCK_GATE_PREFIX = "ICG"
MACRO_PREFIX = "fakeram"


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", pins):
            bits = split_bits(nets)
            if len(bits) == 1:
                connections[pin] = normalise(bits[0])
            else:
                width = len(bits)
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{width - 1 - index}]"] = normalise(bit)
        cells[name] = (cell, connections)
    return ports, cells


def normalise(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def is_output(cell, pin):
    return pin.split("[")[0] in OUTPUT_PINS


class Library:
    """Output functions of the kit's cells, from their Liberty views."""

    def __init__(self, paths):
        self.functions = {}
        self.outputs = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
                cell = block[:block.index(")")].strip().strip('"')
                functions = {}
                outputs = set()
                for pin_block in re.split(r"\n\s*pin\s*\(", block)[1:]:
                    pin = pin_block[:pin_block.index(")")].strip().strip('"')
                    head = re.split(r"\n\s*(?:timing|internal_power)\s*\(", pin_block)[0]
                    direction = re.search(r"direction\s*:\s*(\w+)", head)
                    if direction and direction.group(1) == "output":
                        outputs.add(pin)
                        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                        if function:
                            functions[pin] = function.group(1)
                self.functions[cell] = functions
                self.outputs[cell] = outputs

    def is_output(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.outputs and not cell.startswith(MACRO_PREFIX):
            return base in self.outputs[cell]
        return base in OUTPUT_PINS


def evaluate(expression, values, mask):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", str(mask), re.sub(r"\b0\b", "0", text))
    return eval(text, {"__builtins__": {}}, values) & mask


class Netlist:
    def __init__(self, path, library, width, held):
        self.path = path
        self.held = held
        self.library = library
        self.mask = (1 << width) - 1
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if library.is_output(cell, pin):
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
        self.value_of = {}
        self.fixed = {}

    def kind(self, name):
        cell = self.cells[name][0]
        if cell.startswith(REGISTER_PREFIXES):
            return "register"
        if cell.startswith(MACRO_PREFIX):
            return "macro"
        if cell.startswith(CLOCK_GATE_PREFIX):
            return "clock_gate"
        return "gate"

    def leaf(self, key):
        # eight slices of patterns, each with its own share of ones, so that
        # decodes of wide fields are hit as well as random mixes
        width = self.mask.bit_length()
        size = (width + 7) // 8
        words = [int.from_bytes(hashlib.shake_256(f"{key}:{i}".encode()).digest(size), "little") & self.mask
                 for i in range(4)]
        slices = [
            words[0],
            words[1],
            words[0] & words[1],
            words[0] | words[1],
            words[0] & words[1] & words[2],
            words[0] | words[1] | words[2],
            words[0] & words[1] & words[2] & words[3],
            words[0] | words[1] | words[2] | words[3],
        ]
        step = width // 8
        value = 0
        for index, pattern in enumerate(slices):
            value |= pattern & (((1 << step) - 1) << (index * step))
        return value & self.mask

    def value(self, net):
        """Values of a net under random values of registers, ports and macro outputs."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value_of:
                stack.pop()
                continue
            if current in self.fixed:
                self.value_of[current] = self.fixed[current]
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"{self.path}: net {current} has no driver")
            name, pin = self.driver[current]
            if name == "<port>":
                if pin in self.held:
                    self.value_of[current] = self.mask if self.held[pin] else 0
                else:
                    self.value_of[current] = self.leaf("port:" + pin)
                stack.pop()
                continue
            kind = self.kind(name)
            if kind in ("register", "macro"):
                self.value_of[current] = self.leaf(f"{kind}:{name}:{pin}")
                stack.pop()
                continue
            cell, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if not self.library.is_output(cell, p)}
            missing = [n for n in inputs.values() if n not in self.value_of]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.value_of[n] for p, n in inputs.items()}
            if kind == "clock_gate":
                # a gated clock: the clock and its enable, the test enable included
                enable = values["ENA"] | values["SE"]
                if enable == self.mask:
                    self.value_of[current] = values["CLK"]
                else:
                    self.value_of[current] = self.leaf(f"gate:{values['CLK']}:{enable}")
            else:
                function = self.library.functions.get(cell, {}).get(pin)
                if function is None:
                    raise SystemExit(f"{self.path}: no function for {cell}/{pin}")
                self.value_of[current] = evaluate(function, values, self.mask)
            stack.pop()
        return self.value_of[net]

    def endpoints(self):
        """Every register, macro input and output port with the values of its inputs."""
        points = {}
        for name, (cell, pins) in self.cells.items():
            kind = self.kind(name)
            if kind == "register":
                points[f"register:{name}"] = (self.value(pins["D"]), self.value(pins["CLK"]))
            elif kind == "macro":
                for pin, net in pins.items():
                    if not self.library.is_output(cell, pin):
                        points[f"macro:{name}/{pin}"] = (self.value(net),)
        for port, direction in self.ports.items():
            if direction == "output":
                points[f"port:{port}"] = (self.value(port),)
        return points


def write_edits(path, patch):
    """One edit a line: net, cell, connect, register, clock, macro, port, removed."""

    def net_of(ref):
        if "register" in ref:
            return f"@{ref['register']}/{ref['pin']}"
        return ref["net"]

    lines = []
    for cell in patch["cells"]:
        for pin, ref in cell["pins"].items():
            if ref.get("created") and ref["net"].startswith(cell["name"] + "_"):
                lines.append(f"net {ref['net']}")
    for cell in patch["cells"]:
        lines.append(f"cell {cell['name']} {cell['cell']}")
    for entry in patch["endpoints"]:
        if "register" in entry and entry["added"]:
            lines.append(f"register {entry['register']} {entry['cell']}")
    for cell in patch["cells"]:
        for pin, ref in sorted(cell["pins"].items()):
            lines.append(f"connect {cell['name']} {pin} {net_of(ref)}")
    for entry in patch["endpoints"]:
        if "register" in entry:
            if "D" in entry["pins"]:
                lines.append(f"data {entry['register']} {net_of(entry['pins']['D'])}")
            if "CLK" in entry["pins"]:
                lines.append(f"clock {entry['register']} " + " ".join(entry["pins"]["CLK"]["clock"]))
        elif "macro" in entry:
            lines.append(f"macro {entry['macro']} {entry['pin']} {net_of(entry['source'])}")
        else:
            lines.append(f"port {entry['port']} {net_of(entry['source'])}")
    for gate, ref in sorted(patch.get("gate_enables", {}).items()):
        lines.append(f"enable {gate} {net_of(ref)}")
    for name in patch["removed_registers"]:
        lines.append(f"removed {name}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the routed database")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="the patch, as JSON")
    parser.add_argument("--edits", required=True, help="the patch as lines for the layout stage")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--width", type=int, default=8192, help="random patterns a net")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, an input held in the compared mode")
    parser.add_argument("--inserted", action="append", default=[], help="output ports that layout rewires (scan), not compared")
    args = parser.parse_args()

    library = Library(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    base = Netlist(args.base, library, args.width, held)
    new = Netlist(args.new, library, args.width, held)
    base_points = base.endpoints()
    new_points = new.endpoints()

    # nets of the routed database by value; a net driven by a logic gate, register,
    # macro or port comes before one at the end of a chain of repeaters
    existing = {}
    clock_nets = {}
    for net in sorted(base.driver):
        name, pin = base.driver[net]
        repeater = name != "<port>" and re.match(r"(BUF|HB|INV)", base.cells[name][0]) is not None
        value = base.value(net)
        if value not in existing or (existing[value][0] and not repeater):
            existing[value] = (repeater, net)
        if any(base.kind(load) == "register" and load_pin == "CLK" for load, load_pin in base.loads.get(net, [])):
            clock_nets.setdefault(value, []).append(net)

    for pattern in args.inserted:
        for points in (base_points, new_points):
            for point in [p for p in points if p.startswith("port:") and fnmatch.fnmatchcase(p[5:], pattern)]:
                del points[point]
    changed = sorted(point for point in new_points if point in base_points and new_points[point] != base_points[point])
    added = sorted(point for point in new_points if point not in base_points)
    removed = sorted(point for point in base_points if point not in new_points)
    for point in added + removed:
        if not point.startswith("register:"):
            raise SystemExit(f"endpoint {point} is only in one netlist; only registers may come and go")

    new_cells = {}
    references = {}

    # A net of the new netlist is sampled when it and every net of its cone took
    # each value on at least one pattern in 32. Where a rare condition in its cone never came
    # true, a routed net of equal values may still differ in function, so only
    # sampled nets are joined to routed ones; the rest are copied gate by gate.
    sampled = {}

    def is_sampled(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in sampled:
                stack.pop()
                continue
            name, pin = new.driver[current]
            if name == "<port>" or new.kind(name) in ("register", "macro", "clock_gate"):
                sampled[current] = True
                stack.pop()
                continue
            cell, pins = new.cells[name]
            if cell.startswith("TIE"):
                sampled[current] = True
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if not library.is_output(cell, p)]
            missing = [n for n in inputs if n not in sampled]
            if missing:
                stack.extend(missing)
                continue
            ones = bin(new.value(current)).count("1")
            sampled[current] = min(ones, args.width - ones) >= args.width // 32 and all(sampled[n] for n in inputs)
            stack.pop()
        return sampled[net]

    def reference(net):
        if net in references:
            return references[net]
        value = new.value(net)
        name, pin = new.driver[net]
        constant = value in (0, new.mask)
        if constant and name not in ("<port>",) and new.cells.get(name, ("",))[0].startswith("TIE"):
            # a tie of its own: a routed net that read constant on the patterns need not be one
            found = tie_high() if value else tie_low()
        elif value in existing and is_sampled(net):
            found = {"net": existing[value][1]}
        elif name == "<port>":
            raise SystemExit(f"port {pin} is not in the routed database")
        elif new.kind(name) == "register":
            found = {"register": name, "pin": pin}
        elif new.kind(name) in ("macro", "clock_gate"):
            raise SystemExit(f"{name}/{pin} has no equal in the routed database")
        else:
            cell, pins = new.cells[name]
            if name not in new_cells:
                entry = {"name": args.prefix + str(len(new_cells)), "cell": cell, "source": name, "pins": {}}
                new_cells[name] = entry
                for output_pin in sorted(pins):
                    if library.is_output(cell, output_pin):
                        entry["pins"][output_pin] = {"net": entry["name"] + "_" + output_pin, "created": True}
                for input_pin, input_net in sorted(pins.items()):
                    if not library.is_output(cell, input_pin):
                        entry["pins"][input_pin] = reference(input_net)
            found = {"net": new_cells[name]["pins"][pin]["net"], "created": True}
        references[net] = found
        return found

    gate_edits = {}

    def clock_gate_of(netlist, net):
        """The clock gate that drives a clock net, through the tree's repeaters."""
        while True:
            name, pin = netlist.driver[net]
            if name in ("<port>", "<patched>"):
                return None
            cell, pins = netlist.cells[name]
            if netlist.kind(name) == "clock_gate":
                return name
            if not re.match(r"(BUF|INV|HB)", cell):
                return None
            net = pins["A"]

    def enable_change(register):
        new_gate = clock_gate_of(new, new.cells[register][1]["CLK"])
        base_gate = clock_gate_of(base, base.cells[register][1]["CLK"])
        if new_gate is None or base_gate is None:
            raise SystemExit(f"the clock of {register} changed, and not by its clock gate's enable")
        new_pins = new.cells[new_gate][1]
        base_pins = base.cells[base_gate][1]
        if new.value(new_pins["CLK"]) != base.value(base_pins["CLK"]):
            raise SystemExit(f"the clock gate of {register} has another clock in the patched netlist")
        enable = base.value(base_pins["ENA"])
        clock = base.value(base_pins["CLK"])
        copies = sorted(name for name, (cell, pins) in base.cells.items()
                        if base.kind(name) == "clock_gate" and base.value(pins["ENA"]) == enable
                        and base.value(pins["CLK"]) == clock)
        source = reference(new_pins["ENA"])
        patched = new.value(new_pins["ENA"])
        base.value_of.clear()
        for copy in copies:
            gate_edits[copy] = source
            base.cells[copy][1]["ENA"] = "<patched>" + copy
            base.driver["<patched>" + copy] = ("<patched>", copy)
            base.fixed["<patched>" + copy] = patched
        # every register behind the routed gate must now see the patched gate's clock
        for name, (cell, pins) in base.cells.items():
            if base.kind(name) == "register" and clock_gate_of(base, pins["CLK"]) in copies:
                if f"register:{name}" in new_points and new.value(new.cells[name][1]["CLK"]) != base.value(pins["CLK"]):
                    raise SystemExit(f"{name} sits behind the clock gate {base_gate} but not behind its patched twin")
        clock_nets.clear()
        for net in base.driver:
            if any(base.kind(load) == "register" and load_pin == "CLK" for load, load_pin in base.loads.get(net, [])):
                clock_nets.setdefault(base.value(net), [])
                if net not in clock_nets[base.value(net)]:
                    clock_nets[base.value(net)].append(net)
        return base_gate

    def tie_high():
        name = args.prefix + "tie_high"
        if name not in new_cells:
            new_cells[name] = {"name": name, "cell": "TIEHIx1_ASAP7_75t_L", "source": None,
                               "pins": {"H": {"net": name + "_H", "created": True}}}
        return {"net": name + "_H", "created": True}

    def tie_low():
        name = args.prefix + "tie_low"
        if name not in new_cells:
            new_cells[name] = {"name": name, "cell": "TIELOx1_ASAP7_75t_L", "source": None,
                               "pins": {"L": {"net": name + "_L", "created": True}}}
        return {"net": name + "_L", "created": True}

    def open_gate(register):
        base_gate = clock_gate_of(base, base.cells[register][1]["CLK"])
        base_pins = base.cells[base_gate][1]
        if base_gate in gate_edits:
            return
        enable = base.value(base_pins["ENA"])
        clock = base.value(base_pins["CLK"])
        copies = sorted(name for name, (cell, pins) in base.cells.items()
                        if base.kind(name) == "clock_gate" and base.value(pins["ENA"]) == enable
                        and base.value(pins["CLK"]) == clock)
        behind = [name for name, (cell, pins) in base.cells.items()
                  if base.kind(name) == "register" and clock_gate_of(base, pins["CLK"]) in copies]
        for name in behind:
            if f"register:{name}" not in new_points or clock_gate_of(new, new.cells[name][1]["CLK"]) is not None \
                    or new.value(new.cells[name][1]["CLK"]) != clock:
                raise SystemExit(f"{name} shares the clock gate {base_gate} with {register} but keeps a gated clock")
        source = tie_high()
        base.value_of.clear()
        for copy in copies:
            gate_edits[copy] = source
            base.cells[copy][1]["ENA"] = "<patched>" + copy
            base.driver["<patched>" + copy] = ("<patched>", copy)
            base.fixed["<patched>" + copy] = base.mask

    endpoints = []
    for point in changed + added:
        kind, rest = point.split(":", 1)
        if kind == "register":
            cell, pins = new.cells[rest]
            entry = {"register": rest, "cell": cell, "added": point in added, "pins": {}}
            old = base_points.get(point)
            if old is None or new_points[point][0] != old[0]:
                entry["pins"]["D"] = reference(pins["D"])
            if old is None or new_points[point][1] != old[1]:
                candidates = clock_nets.get(new.value(pins["CLK"]))
                if candidates and old is not None and clock_gate_of(base, base.cells[rest][1]["CLK"]) is not None \
                        and clock_gate_of(new, pins["CLK"]) is None:
                    # no longer gated: its routed gate opens for good, where all behind it agree
                    open_gate(rest)
                if not candidates and old is not None:
                    # the same clock gate with a new enable: every copy of the routed gate takes it
                    gate = enable_change(rest)
                    candidates = clock_nets.get(new.value(pins["CLK"]))
                if not candidates:
                    raise SystemExit(f"the clock of {rest} has no equal among the routed clock nets")
                if old is None or new_points[point][1] != base.value(base.cells[rest][1]["CLK"]):
                    entry["pins"]["CLK"] = {"clock": candidates}
            endpoints.append(entry)
        elif kind == "macro":
            instance, pin = rest.split("/", 1)
            endpoints.append({"macro": instance, "pin": pin, "source": reference(new.cells[instance][1][pin])})
        else:
            endpoints.append({"port": rest, "source": reference(rest)})

    # bounds of the layout edit, from the patch alone
    def cone(starts):
        seen = set()
        stack = list(starts)
        while stack:
            net = stack.pop()
            if net not in base.driver:
                continue
            name, pin = base.driver[net]
            if name in ("<port>", "<patched>") or name in seen or base.kind(name) in ("register", "macro"):
                continue
            seen.add(name)
            cell, pins = base.cells[name]
            stack.extend(n for p, n in pins.items() if not library.is_output(cell, p))
        return seen

    edited = set()
    for entry in endpoints:
        if "register" in entry and not entry["added"] and "D" in entry["pins"]:
            edited.add(("register", entry["register"], "D"))
        elif "macro" in entry:
            edited.add(("macro", entry["macro"], entry["pin"]))
    changed_starts = [base.cells[name][1][pin] for kind, name, pin in edited]
    changed_starts += [base.cells[gate][1]["ENA"] for gate in gate_edits
                       if not base.cells[gate][1]["ENA"].startswith("<patched>")]
    kept_starts = []
    for name, (cell, pins) in base.cells.items():
        kind = base.kind(name)
        if kind == "register":
            if ("register", name, "D") not in edited:
                kept_starts.append(pins["D"])
            kept_starts.append(pins["CLK"])
        elif kind == "macro":
            for pin, net in pins.items():
                if not library.is_output(cell, pin) and ("macro", name, pin) not in edited:
                    kept_starts.append(net)
        elif kind == "clock_gate" and name not in gate_edits:
            kept_starts.append(pins["ENA"])
    for port, direction in base.ports.items():
        if direction == "output":
            kept_starts.append(port)
    freed = cone(changed_starts) - cone(kept_starts)
    new_count = len(new_cells) + len(added)
    new_pins = sum(len(cell["pins"]) for cell in new_cells.values()) + 4 * len(added)
    freed_pins = sum(len(base.cells[name][1]) for name in freed)
    bounds = {
        "cells_added": 2 * new_count,
        "cells_removed": len(freed),
        "cells_moved": 0,
        "nets_rerouted": new_pins + freed_pins + 2 * new_count + len(gate_edits),
    }

    patch = {
        "bounds": bounds,
        "base": args.base,
        "new": args.new,
        "patterns": args.width,
        "endpoints_compared": len(new_points),
        "changed": changed,
        "added_registers": [point.split(":", 1)[1] for point in added],
        "removed_registers": [point.split(":", 1)[1] for point in removed],
        "endpoints": endpoints,
        "cells": sorted(new_cells.values(), key=lambda item: (not item["name"][len(args.prefix):].isdigit(),
                                                               int(item["name"][len(args.prefix):]) if item["name"][len(args.prefix):].isdigit() else 0,
                                                               item["name"])),
        "gate_enables": gate_edits,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    write_edits(args.edits, patch)
    print(f"eco patch: {len(new_points)} endpoints compared on {args.width} random patterns, {len(changed)} changed, "
          f"{len(added)} registers added, {len(removed)} removed, {len(patch['cells'])} new gates")
    print("bounds: " + ", ".join(f"{key} {value}" for key, value in bounds.items()))
    for point in changed + added + removed:
        print(f"  {'changed' if point in changed else 'added' if point in added else 'removed'} {point}")
    counts = {}
    for item in patch["cells"]:
        counts[item["cell"]] = counts.get(item["cell"], 0) + 1
    for cell in sorted(counts):
        print(f"  new {cell} {counts[cell]}")


if __name__ == "__main__":
    main()
