#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import defaultdict, deque

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class CheckError(Exception):
    pass


def read_settings(path, names):
    script = "source {%s}\nforeach name {%s} {puts \"$name [join [set $name] { }]\"}\n" % (path, " ".join(names))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError("settings %s cannot be read: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        words = line.split()
        settings[words[0]] = words[1:]
    for name in names:
        if not settings.get(name):
            raise CheckError("settings %s give no %s" % (path, name))
    return settings


def read_lef(paths):
    macros = {}
    layers = []
    for path in paths:
        current = None
        pin = None
        in_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and current is None and len(words) == 2:
                    in_layer = words[1]
                elif words[0] == "TYPE" and in_layer and words[1] == "ROUTING":
                    layers.append(in_layer)
                elif words[0] == "END" and in_layer and len(words) == 2 and words[1] == in_layer:
                    in_layer = None
                elif words[0] == "MACRO":
                    current = {"pins": {}, "size": None, "class": None}
                    macros[words[1]] = current
                    in_layer = None
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    current["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in current["pins"]:
                    pin = None
    return macros, layers


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special": [], "routed": []}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        x0 = int(x) / scale
        y0 = int(y) / scale
        design["rows"].append((x0, y0, x0 + int(count_x) * int(step_x) / scale, y0 + 0.27))

    def section(name):
        found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not found:
            raise CheckError("%s has no %s section" % (path, name))
        return [item.strip() for item in found.group(1).split(";\n") if item.strip().startswith("-")]

    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "place": None if not place else (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)),
            "halo": None if not halo else tuple(int(v) / scale for v in halo.groups()),
        }
    for item in section("PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "at": None if not place else (int(place.group(2)) / scale, int(place.group(3)) / scale),
            "net": net.group(1) if net else name,
        }
    for item in section("NETS"):
        head = item.split("+")[0]
        words = head.split()
        name = words[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
            design["routed"].append((name, layer))
    for item in section("SPECIALNETS"):
        name = item.split()[1]
        use = re.search(r"\+ USE (\S+)", item)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\S+) \d+", item):
            design["special"].append((name, use.group(1) if use else None, layer))
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for item in blockages.group(1).split(";"):
            if "PLACEMENT" not in item:
                continue
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            if box:
                design["blockages"].append((tuple(int(v) / scale for v in box.groups()), "SOFT" in item))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="report of the floorplan stage")
    parser.add_argument("--used-spares", help="ECO edit list whose 'use' spares are cells of the design")
    args = parser.parse_args()

    settings = read_settings(args.settings, [
        "tech_lef", "cell_lefs", "platform_dir", "macro_masters", "utilization", "aspect", "core_margin",
        "core_rows", "core_sites",
        "signal_layers", "supply_layers", "macro_sides", "macro_halo", "pin_sides", "scan_chains",
        "sync_flops", "utilization_tolerance", "placed_utilization_limit", "spare_mix"])
    lefs = [settings["tech_lef"][0]] + settings["cell_lefs"]
    lefs += ["%s/lef/%s.lef" % (settings["platform_dir"][0], m) for m in settings["macro_masters"]]
    masters, layer_order = read_lef(lefs)
    design = read_def(args.def_file)
    report = {}
    for line in open(args.floorplan):
        words = line.split()
        if len(words) != 2:
            raise CheckError("unreadable line in %s: %s" % (args.floorplan, line.strip()))
        report[words[0]] = float(words[1])
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    def layer_index(name):
        if name not in layer_order:
            raise CheckError("layer %s is not a routing layer of the technology" % name)
        return layer_order.index(name)

    # outline and utilization
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin = float(settings["core_margin"][0])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    target = float(settings["utilization"][0])
    tolerance = float(settings["utilization_tolerance"][0])
    for key in ("cell_area_um2", "macro_area_um2"):
        if key not in report:
            raise CheckError("%s lacks %s" % (args.floorplan, key))
    # the outline is frozen: rows and sites of the settings, and the netlist must still fit the
    # utilization that sized it
    frozen_width = int(settings["core_sites"][0]) * 0.054 + 2 * margin
    frozen_height = int(settings["core_rows"][0]) * 0.27 + 2 * margin
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    print("die %.3f x %.3f um (frozen %.3f x %.3f)" % (die_width, die_height, frozen_width, frozen_height))
    if abs(die_width - frozen_width) > 0.001 or abs(die_height - frozen_height) > 0.001:
        fail("die %.3f x %.3f um is not the frozen outline %.3f x %.3f" % (die_width, die_height, frozen_width, frozen_height))
    start = (report["cell_area_um2"] + report["macro_area_um2"]) / core_area
    print("utilization at the floorplan %.4f (target %.2f at most)" % (start, target))
    if start > target + tolerance:
        fail("utilization at the floorplan %.4f is over the target %.2f" % (start, target))
    aspect = core_height / core_width
    if abs(aspect - float(settings["aspect"][0])) > 0.01:
        fail("core height over width %.3f, not %s" % (aspect, settings["aspect"][0]))

    placed_area = 0.0
    macro_area = 0.0
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            raise CheckError("no LEF for %s (%s)" % (comp["master"], name))
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif not comp["master"].startswith(("FILLER", "DECAP")):
            # fill of a routed design is no placed logic
            placed_area += width * height
        if comp["place"] is None:
            fail("instance %s is not placed" % name)
    placed = (placed_area + macro_area) / core_area
    print("utilization as placed %.4f (limit %s)" % (placed, settings["placed_utilization_limit"][0]))
    if placed > float(settings["placed_utilization_limit"][0]):
        fail("utilization as placed %.4f is over %s" % (placed, settings["placed_utilization_limit"][0]))
    if abs(macro_area - report["macro_area_um2"]) > 1.0:
        fail("macro area %.1f differs from the floorplan's %.1f" % (macro_area, report["macro_area_um2"]))

    # macros: side and orientation
    halo = float(settings["macro_halo"][0])
    rules = settings["macro_sides"]
    macros = {}
    for name, comp in design["components"].items():
        if comp["master"] not in settings["macro_masters"]:
            continue
        x, y, orient = comp["place"]
        width, height = masters[comp["master"]]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        macros[name] = {"box": (x, y, x + width, y + height), "orient": ORIENT[orient], "comp": comp}
    if len(macros) == 0:
        fail("no macros of %s" % " ".join(settings["macro_masters"]))
    for name, macro in sorted(macros.items()):
        rule = None
        parts = re.split(r"[./\\]", name)
        for i in range(0, len(rules), 3):
            if any(fnmatch.fnmatchcase(part, "*" + rules[i]) for part in parts):
                rule = rules[i:i + 3]
        if rule is None:
            fail("macro %s matches no side rule" % name)
            continue
        x0, y0, x1, y1 = macro["box"]
        centre = (x0 + x1) / 2 - core[0]
        north = core[3] - y1 < 5.0
        south = y0 - core[1] < 5.0
        side = rule[1]
        where = {
            "north_west": north and centre < core_width / 3,
            "north_east": north and centre > 2 * core_width / 3,
            "north": north and abs(centre - core_width / 2) < core_width / 6,
            "south": south,
        }.get(side)
        if where is None:
            raise CheckError("unknown side %s in the macro rules" % side)
        if not where:
            fail("macro %s at (%.2f %.2f) is not on its side %s" % (name, x0, y0, side))
        if macro["orient"] != rule[2]:
            fail("macro %s is %s, not %s" % (name, macro["orient"], rule[2]))
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            fail("macro %s leaves the core" % name)
        for other, item in macros.items():
            if other < name:
                a, b = macro["box"], item["box"]
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                    fail("macros %s and %s overlap" % (name, other))

    # halos and keep-outs
    for name, macro in sorted(macros.items()):
        given = macro["comp"]["halo"]
        if given is None or min(given) < halo - 1e-6:
            fail("macro %s has no halo of %.2f um" % (name, halo))
        x0, y0, x1, y1 = macro["box"]
        for row in design["rows"]:
            if row[0] < x1 + halo - 1e-3 and x0 - halo + 1e-3 < row[2] and row[1] < y1 + halo - 1e-3 and y0 - halo + 1e-3 < row[3]:
                fail("a row at (%.2f %.2f) enters the halo of %s" % (row[0], row[1], name))
                break
    pairs = []
    for name, macro in macros.items():
        if macro["orient"] != "R0":
            continue
        for other, item in macros.items():
            if item["orient"] == "MY" and abs(item["box"][0] - macro["box"][2]) < 0.1 and abs(item["box"][1] - macro["box"][1]) < 1e-3:
                pairs.append((name, other))
    for west, east in sorted(pairs):
        a, b = macros[west]["box"], macros[east]["box"]
        x0, y0, x1, y1 = min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])
        inner = y0 - halo if core[3] - y1 < 5.0 else y1 + halo
        covered = any(abs(box[3] - inner) < 0.01 or abs(box[1] - inner) < 0.01
                      for box, soft in design["blockages"] if box[0] <= x0 and box[2] >= x1)
        if not covered:
            fail("pair %s %s has no placement blockage at its inner end" % (west, east))
    if len(pairs) != len(macros) // 2:
        fail("%d macros stand in %d back-to-back pairs" % (len(macros), len(pairs)))

    # pin edges face rows joined to the core
    step = 0.54
    columns = int(core_width / step) + 1
    lines = int(core_height / step) + 1
    free = [[False] * columns for _ in range(lines)]
    for row in design["rows"]:
        j = int((row[1] + 0.135 - core[1]) / step)
        for i in range(max(0, int((row[0] - core[0]) / step)), min(columns, int((row[2] - core[0]) / step))):
            if 0 <= j < lines:
                free[j][i] = True
    component = [[-1] * columns for _ in range(lines)]
    sizes = []
    for j in range(lines):
        for i in range(columns):
            if free[j][i] and component[j][i] < 0:
                label = len(sizes)
                queue = deque([(j, i)])
                component[j][i] = label
                count = 0
                while queue:
                    b, a = queue.popleft()
                    count += 1
                    for nb, na in ((b + 1, a), (b - 1, a), (b, a + 1), (b, a - 1)):
                        if 0 <= nb < lines and 0 <= na < columns and free[nb][na] and component[nb][na] < 0:
                            component[nb][na] = label
                            queue.append((nb, na))
                sizes.append(count)
    if not sizes:
        fail("the core has no rows")
    else:
        main_part = sizes.index(max(sizes))
        for name, macro in sorted(macros.items()):
            master = masters[macro["comp"]["master"]]
            edges = set()
            for pin_name, pin in master["pins"].items():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                for rect in pin["rects"]:
                    if rect[0] < 0.05:
                        edges.add("low")
                    elif rect[2] > master["size"][0] - 0.05:
                        edges.add("high")
                    else:
                        edges.add("inner")
            if edges != {"low"}:
                raise CheckError("pins of %s are not all on its west edge in the LEF" % macro["comp"]["master"])
            x0, y0, x1, y1 = macro["box"]
            if macro["orient"] == "R0":
                probe_x = x0 - halo - step
            elif macro["orient"] == "MY":
                probe_x = x1 + halo + step
            else:
                fail("macro %s is turned, so its pin edge is not upright" % name)
                continue
            samples = 0
            joined = 0
            y = y0 + 0.5
            while y < y1:
                samples += 1
                i = int((probe_x - core[0]) / step)
                j = int((y - core[1]) / step)
                if 0 <= i < columns and 0 <= j < lines and component[j][i] == main_part:
                    joined += 1
                y += 1.0
            if joined < 0.9 * samples:
                fail("pin edge of %s faces placeable rows joined to the core over %d of %d um" % (name, joined, samples))

    # ports: side and layer
    top_signal = layer_index(settings["signal_layers"][-1])
    pin_rules = settings["pin_sides"]
    for name, pin in sorted(design["pins"].items()):
        if name in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS"):
            continue
        port = name.replace("\\", "")
        rule = None
        for i in range(0, len(pin_rules), 3):
            if fnmatch.fnmatchcase(port, pin_rules[i]):
                rule = pin_rules[i:i + 3]
                break
        if rule is None:
            fail("port %s matches no side rule" % port)
            continue
        if pin["at"] is None or pin["layer"] is None:
            fail("port %s is not placed" % port)
            continue
        x, y = pin["at"]
        side = "west" if x <= die_x0 + 0.5 else "east" if x >= die_x1 - 0.5 else "south" if y <= die_y0 + 0.5 else "north" if y >= die_y1 - 0.5 else "inside"
        if side != rule[1]:
            fail("port %s is on the %s side, not %s" % (port, side, rule[1]))
        if pin["layer"] != rule[2]:
            fail("port %s is on %s, not %s" % (port, pin["layer"], rule[2]))
        if layer_index(pin["layer"]) > top_signal:
            fail("port %s is on %s, above %s" % (port, pin["layer"], settings["signal_layers"][-1]))

    # routing layers
    if layer_index(settings["signal_layers"][-1]) > layer_index("M7"):
        fail("signal layers reach %s, above M7" % settings["signal_layers"][-1])
    for net, layer in design["routed"]:
        if layer in layer_order and layer_index(layer) > top_signal:
            fail("net %s is routed on %s" % (net, layer))
            break
    for net, use, layer in design["special"]:
        if layer in settings["supply_layers"] and use not in ("POWER", "GROUND"):
            fail("special net %s (%s) uses %s" % (net, use, layer))

    # scan chains
    loads = defaultdict(list)
    drivers = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, term in terms:
            pin_net[(inst, term)] = net
            if inst == "PIN":
                if term not in design["pins"]:
                    raise CheckError("net %s names an unknown port %s" % (net, term))
                if design["pins"][term]["direction"] == "INPUT":
                    drivers[net] = ("PIN", term)
                else:
                    loads[net].append(("PIN", term))
                continue
            master = masters.get(design["components"].get(inst, {}).get("master"))
            if master is None:
                raise CheckError("net %s names an unknown instance %s" % (net, inst))
            direction = master["pins"].get(term, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (inst, term)
            else:
                loads[net].append((inst, term))

    clock_ports = {"core_clk", "cfg_clk", "byp_clk"}

    def domain(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, term = drivers[net]
            if source == "PIN":
                return term if term in clock_ports else None
            pins = masters[design["components"][source]["master"]]["pins"]
            follow = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if follow is None:
                return None
            net = pin_net.get((source, follow))
        return None

    def is_sync(inst):
        return any(fnmatch.fnmatchcase(inst.replace("\\", ""), pattern) for pattern in settings["sync_flops"])

    spare_masters = set(settings["spare_mix"][0::2])

    def is_spare(inst):
        return design["components"][inst]["master"] in spare_masters and re.fullmatch(r"spare_\d{3}_\d+", inst) is not None

    def is_buffer(inst):
        pins = masters[design["components"][inst]["master"]]["pins"]
        return {p for p, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")} == {"A", "Y"}

    def reach(net):
        found = []
        frontier = [net]
        for _ in range(16):
            following = []
            for item in frontier:
                for inst, term in loads.get(item, []):
                    if inst != "PIN" and term == "A" and is_buffer(inst):
                        following.append(pin_net.get((inst, "Y")))
                    else:
                        found.append((inst, term))
            frontier = [n for n in following if n]
            if not frontier:
                break
        return found

    on_chain = {}
    chains = 0
    for port in sorted(design["pins"]):
        match = re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", port)
        if not match:
            continue
        index = int(match.group(1))
        net = design["pins"][port]["net"]
        order = []
        reached = None
        while net is not None:
            ahead = reach(net)
            step_in = [inst for inst, term in ahead if term == "SI"]
            if len(step_in) > 1:
                fail("scan path after %s forks into %d scan inputs" % (order[-1] if order else port, len(step_in)))
                break
            if not step_in:
                ports = [term for inst, term in ahead if inst == "PIN" and term.startswith("scan_out")]
                reached = ports[0] if len(ports) == 1 else None
                break
            inst = step_in[0]
            if inst in on_chain:
                fail("flop %s is on chains %d and %d" % (inst, on_chain[inst], index))
                break
            on_chain[inst] = index
            order.append(inst)
            net = pin_net.get((inst, "QN"))
        if not order:
            fail("scan_in[%d] reaches no scan flop" % index)
            continue
        if reached is None or reached.replace("\\", "") != "scan_out[%d]" % index:
            fail("chain from scan_in[%d] ends at %s, not scan_out[%d]" % (index, reached, index))
        domains = {domain(inst) for inst in order}
        if None in domains:
            fail("chain %d has a flop whose clock traces to no clock port" % index)
        if len(domains - {None}) > 1:
            fail("chain %d mixes clock domains %s" % (index, " ".join(sorted(d for d in domains if d))))
        for inst in order:
            if is_sync(inst):
                fail("chain %d takes synchronizer flop %s" % (index, inst))
        if is_sync(order[-1]):
            fail("chain %d ends on synchronizer flop %s" % (index, order[-1]))
        print("chain %2d %-9s %5d flops" % (index, ",".join(sorted(d for d in domains if d)), len(order)))
        chains += 1
    if chains != int(settings["scan_chains"][0]):
        fail("%d scan chains, not %s" % (chains, settings["scan_chains"][0]))
    # a spare flop that an ECO uses is a register of the design, on a chain like any other
    used_spares = set()
    if args.used_spares:
        with open(args.used_spares) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "use":
                    used_spares.add(words[1])
        if not used_spares:
            fail("the edit list %s uses no spare" % args.used_spares)
    flops = 0
    spare_flops = 0
    for name, comp in design["components"].items():
        pins = masters[comp["master"]]["pins"]
        if "CLK" not in pins or "D" not in pins:
            continue
        if is_spare(name) and name not in used_spares:
            spare_flops += 1
            if name in on_chain:
                fail("spare flop %s is on chain %d" % (name, on_chain[name]))
            continue
        flops += 1
        if name in on_chain:
            continue
        if is_sync(name):
            if "SI" in pins:
                fail("synchronizer flop %s is a scan flop" % name)
            continue
        fail("flop %s is on no scan chain" % name)
    print("%d flops, %d on chains, %d spare flops" % (flops, len(on_chain), spare_flops))

    if failures:
        print("floorplan check: %d failures" % len(failures))
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print("floorplan check cannot run: %s" % error)
        sys.exit(2)
