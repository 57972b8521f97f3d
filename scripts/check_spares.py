#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict

import numpy

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+|tie)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
TREE_CELL = re.compile(r"^(BUF|INV|ICG|HB)")
ROTATED = {"W", "E", "FW", "FE"}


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
    masters = {}
    for path in paths:
        name = master = pin = None
        definitions = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0] == "#":
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = words[0] != "END"
                elif definitions:
                    continue
                elif words[0] == "MACRO":
                    name = words[1]
                    master = {"class": "", "size": None, "pins": {}}
                    masters[name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not master["class"]:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and master["pins"].get(words[1]) is pin:
                        pin = None
                    elif words[1] == name:
                        master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError("LEF macro %s has no SIZE" % name)
        signal = {pin: item for pin, item in master["pins"].items() if item["use"] not in ("POWER", "GROUND")}
        master["inputs"] = sorted(pin for pin, item in signal.items() if item["direction"] == "INPUT")
        master["outputs"] = sorted(pin for pin, item in signal.items() if item["direction"] == "OUTPUT")
        master["sequential"] = "CLK" in signal and ("QN" in signal or "Q" in signal)
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("%s has no UNITS" % path)
    design = {"scale": float(units.group(1)), "rows": [], "components": {}, "ports": {}, "nets": {}}
    header = text[:text.find("\nCOMPONENTS ")]
    for match in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", header, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((int(x), int(y), orient, int(count), int(step)))

    def section(name):
        start = re.compile(r"^%s\s+(\d+)\s*;" % name, re.M).search(text, max(0, text.find("\n%s " % name)))
        if not start:
            raise CheckError("%s has no %s section" % (path, name))
        end = text.find("\nEND %s" % name, start.end())
        if end < 0:
            raise CheckError("%s: the %s section does not end" % (path, name))
        return int(start.group(1)), text[start.end():end]

    count, body = section("COMPONENTS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M):
        name, master, rest = match.groups()
        # fill goes unread, since nothing here needs its place
        place = None if master.startswith(("FILLER", "DECAP")) else PLACEMENT.search(rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(design["components"]) != count:
        raise CheckError("%s: COMPONENTS gives %d, %d read" % (path, count, len(design["components"])))

    count, body = section("PINS")
    read = 0
    for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", body, re.M):
        name, rest = match.groups()
        net = re.search(r"\+\s*NET\s+(\S+)", rest)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", rest)
        design["ports"][name] = {"net": net.group(1) if net else name, "direction": direction.group(1) if direction else None}
        read += 1
    if read != count:
        raise CheckError("%s: PINS gives %d, %d read" % (path, count, read))

    # connections only: a net's head ends at its first property or at the semicolon
    count, body = section("NETS")
    for match in re.finditer(r"\n[ \t]*-\s+(\S+)([^;+]*)", body):
        name, head = match.groups()
        connections = CONNECTION.findall(head)
        if CONNECTION.sub("", head).strip():
            raise CheckError("%s: cannot read the pins of net %s" % (path, name))
        design["nets"][name] = connections
    if len(design["nets"]) != count:
        raise CheckError("%s: NETS gives %d, %d read" % (path, count, len(design["nets"])))
    return design


def read_edits(path):
    edits = {"use": {}, "nets": {}, "pins": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "use" and len(words) >= 6:
                    if words[1] in edits["use"]:
                        raise CheckError("spare %s is used twice" % words[1])
                    edits["use"][words[1]] = {"master": words[2], "at": (float(words[3]), float(words[4])),
                                              "role": words[5], "function": " ".join(words[6:])}
                elif words[0] == "net" and len(words) >= 4:
                    edits["nets"][words[1]] = {"driver": words[2], "role": words[3], "function": " ".join(words[4:])}
                elif words[0] in ("connect", "disconnect") and len(words) == 3 and "/" in words[1]:
                    inst, pin = words[1].rsplit("/", 1)
                    edits["pins"].append((words[0], inst, pin, words[2]))
                else:
                    raise CheckError("cannot read the line")
            except (CheckError, ValueError) as error:
                raise CheckError("%s line %d: %s: %s" % (path, number, error, line.strip()))
    if not edits["use"]:
        raise CheckError("%s names no spare" % path)
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--max-cell-area", type=float, required=True, help="um2 of cells without spares")
    parser.add_argument("--clock", action="append", default=[], help="clock port whose tree no spare may touch")
    parser.add_argument("--placed", help="placed DEF whose spares the design must keep")
    parser.add_argument("--start", help="routed DEF of the release that an ECO starts from")
    parser.add_argument("--edits", help="edit list of the ECO, with the spares that it uses")
    parser.add_argument("--report", help="spare cell list for the hand-off")
    args = parser.parse_args()
    if bool(args.start) != bool(args.edits):
        parser.error("--start and --edits go together")

    settings = read_settings(args.settings, ["spare_mix", "spare_tie_master", "spare_reach", "spare_area_share"])
    words = settings["spare_mix"]
    if len(words) % 2:
        raise CheckError("spare_mix is not a list of masters and counts")
    slots = []
    for index in range(0, len(words), 2):
        slots += [words[index]] * int(words[index + 1])
    types = sorted(set(slots), key=slots.index)
    tie_master = settings["spare_tie_master"][0]
    reach_limit = float(settings["spare_reach"][0])
    share_limit = float(settings["spare_area_share"][0])

    masters = read_lef(args.lef)
    for master in slots + [tie_master]:
        if master not in masters:
            raise CheckError("no LEF for spare master %s" % master)
    design = read_def(args.def_file)
    scale = design["scale"]
    components = design["components"]
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL " + message)

    def size(name):
        width, height = masters[components[name]["master"]]["size"]
        return (height, width) if components[name]["orient"] in ROTATED else (width, height)

    def um(point):
        return "(%.3f %.3f)" % (point[0] / scale, point[1] / scale)

    # kinds of component
    clusters = defaultdict(dict)
    spares = set()
    logic = []
    cell_area = spare_area = 0.0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError("no LEF for %s (%s)" % (component["master"], name))
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            continue
        physical = component["master"].startswith(("FILLER", "DECAP", "TAPCELL")) \
            or master["class"] in ("CORE SPACER", "CORE WELLTAP") or master["class"].startswith("ENDCAP")
        match = SPARE_NAME.fullmatch(name)
        if match and not physical:
            if len(match.group(1)) != 3:
                fail("spare %s does not carry a three-digit cluster number" % name)
            clusters[int(match.group(1))][match.group(2)] = name
            spares.add(name)
            spare_area += area
        elif not physical:
            logic.append(name)
        # cell area as the cell check counts it: fill and decaps out, taps apart
        if not component["master"].startswith(("FILLER", "DECAP", "TAPCELL")) and master["class"] != "CORE WELLTAP":
            cell_area += area

    # connectivity
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and inst not in components:
                raise CheckError("net %s names an unknown instance %s" % (net, inst))
            pin_net[(inst, pin)] = net

    def is_output(inst, pin):
        if inst == "PIN":
            port = design["ports"].get(pin)
            if port is None:
                raise CheckError("a net names an unknown port %s" % pin)
            return port["direction"] == "INPUT"
        return pin in masters[components[inst]["master"]]["outputs"]

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if is_output(inst, pin):
                return inst, pin
        return None

    def through_repeaters(net):
        for _ in range(16):
            source = driver(net)
            if source is None or source[0] == "PIN" or not REPEATER.match(components[source[0]]["master"]):
                return source
            net = pin_net.get((source[0], "A"))
        return None

    def loads_through_repeaters(net):
        found = []
        pending = [net]
        for _ in range(16):
            following = []
            for item in pending:
                for inst, pin in design["nets"].get(item, []):
                    if is_output(inst, pin):
                        continue
                    if inst != "PIN" and pin == "A" and REPEATER.match(components[inst]["master"]):
                        for output in masters[components[inst]["master"]]["outputs"]:
                            if (inst, output) in pin_net:
                                following.append(pin_net[(inst, output)])
                    else:
                        found.append((inst, pin))
            pending = following
            if not pending:
                break
        return found

    def on_chain(net):
        source = through_repeaters(net)
        return source is not None and (source[0] == "PIN" or masters[components[source[0]]["master"]]["sequential"])

    # clock tree nets, from each clock port through buffers, inverters and gates
    clock_nets = set()
    pending = []
    for port in args.clock:
        if port not in design["ports"]:
            raise CheckError("%s has no clock port %s" % (args.def_file, port))
        pending.append(design["ports"][port]["net"])
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or pin not in ("A", "CLK") or inst in spares:
                continue
            master = components[inst]["master"]
            if TREE_CELL.match(master):
                pending += [pin_net[(inst, output)] for output in masters[master]["outputs"] if (inst, output) in pin_net]

    # clusters: names, masters and counts
    numbers = sorted(clusters)
    missing_numbers = sorted(set(range(len(numbers))) - set(numbers))
    if missing_numbers:
        fail("clusters are not numbered from 000 without gaps: %s missing" % " ".join("%03d" % n for n in missing_numbers[:5]))
    for number in numbers:
        cells = clusters[number]
        label = "%03d" % number
        tie = cells.get("tie")
        if tie is None:
            fail("cluster %s has no tie cell spare_%s_tie" % (label, label))
        elif components[tie]["master"] != tie_master:
            fail("tie cell %s is %s, not %s" % (tie, components[tie]["master"], tie_master))
        counts = defaultdict(int)
        for slot, name in cells.items():
            if slot != "tie":
                counts[components[name]["master"]] += 1
        for master in types:
            if counts[master] != slots.count(master):
                fail("cluster %s holds %d %s, the mix gives %d" % (label, counts[master], master, slots.count(master)))
        for master in sorted(set(counts) - set(types)):
            fail("cluster %s holds %d %s, which is not in the mix" % (label, counts[master], master))
        if all(counts[master] == slots.count(master) for master in counts):
            for slot, name in sorted(cells.items()):
                if slot == "tie":
                    continue
                index = int(slot)
                if index >= len(slots):
                    fail("spare %s is beyond the %d cells of the mix" % (name, len(slots)))
                elif components[name]["master"] != slots[index]:
                    fail("spare %s is %s, cell %d of the mix is %s" % (name, components[name]["master"], index, slots[index]))

        # fixed and abutted in one row
        members = sorted(cells.values(), key=lambda name: components[name]["at"] or (0, 0))
        for name in members:
            if components[name]["status"] != "FIXED":
                fail("spare %s is %s, not FIXED" % (name, components[name]["status"] or "not placed"))
        if any(components[name]["at"] is None for name in members):
            continue
        first = components[members[0]]
        end = components[members[-1]]["at"][0] + round(size(members[-1])[0] * scale)
        rows = [row for row in design["rows"] if row[1] == first["at"][1] and row[0] <= first["at"][0] and end <= row[0] + row[3] * row[4]]
        abutted = bool(rows) and (first["at"][0] - rows[0][0]) % rows[0][4] == 0
        abutted = abutted and all(components[name]["orient"] == rows[0][2] for name in members)
        for before, after in zip(members, members[1:]):
            if components[after]["at"] != (components[before]["at"][0] + round(size(before)[0] * scale), first["at"][1]):
                abutted = False
        if not abutted:
            fail("cluster %s does not stand abutted in one row from %s at %s" % (label, members[0], um(first["at"])))

    # ties
    owner = {}
    for number, cells in clusters.items():
        for name in cells.values():
            owner[name] = number
    tie_nets = {"spare_%03d_tie_lo" % number: number for number in numbers}

    # spares in use: an input off the own tie net, or an output on a net
    in_use = {}
    for name in sorted(spares):
        if name.endswith("_tie"):
            continue
        own = "spare_%03d_tie_lo" % owner[name]
        master = masters[components[name]["master"]]
        pins = [(pin, pin_net.get((name, pin))) for pin in master["inputs"] if pin_net.get((name, pin)) != own]
        pins += [(pin, pin_net[(name, pin)]) for pin in master["outputs"] if (name, pin) in pin_net]
        if pins:
            in_use[name] = pins

    # spares of the edit list, which alone may be in use
    edits = read_edits(args.edits) if args.edits else None
    used = set(in_use) if edits else set()
    if edits:
        for name in sorted(used - set(edits["use"])):
            fail("spare %s is used, but the edit list does not name it: %s" % (
                name, ", ".join("%s on %s" % (pin, net or "no net") for pin, net in in_use[name])))
        expected = {}
        for name, entry in sorted(edits["use"].items()):
            if name not in spares or name.endswith("_tie"):
                fail("%s of the edit list is not a spare of the layout" % name)
                continue
            component = components[name]
            if name not in used:
                fail("spare %s of the edit list is not used" % name)
            if component["master"] != entry["master"]:
                fail("spare %s is %s, the edit list gives %s" % (name, component["master"], entry["master"]))
            listed = tuple(int(round(value * scale)) for value in entry["at"])
            if component["at"] != listed:
                fail("spare %s stands at %s, the edit list gives %s" % (
                    name, um(component["at"]) if component["at"] else "nowhere", um(listed)))
            master = masters[component["master"]]
            own = "spare_%03d_tie_lo" % owner[name]
            expected[name] = dict([(pin, own) for pin in master["inputs"]] + [(pin, None) for pin in master["outputs"]])

        # pins of each used spare as the edits leave them, in their order
        for action, inst, pin, net in edits["pins"]:
            if inst not in expected:
                if SPARE_NAME.fullmatch(inst) and not inst.endswith("_tie"):
                    fail("the edit list changes spare %s, which no use line names" % inst)
                continue
            if pin not in expected[inst]:
                fail("the edit list names pin %s of spare %s, which its cell lacks" % (pin, inst))
            elif action == "disconnect" and expected[inst][pin] != net:
                fail("the edit list disconnects %s/%s from %s, which it is not on" % (inst, pin, net))
            elif action == "connect" and expected[inst][pin] is not None:
                fail("the edit list connects %s/%s to %s while it is on %s" % (inst, pin, net, expected[inst][pin]))
            else:
                expected[inst][pin] = net if action == "connect" else None
        for name in sorted(set(expected) & used):
            for pin, net in sorted(expected[name].items()):
                actual = pin_net.get((name, pin))
                if actual != net:
                    fail("spare %s pin %s is on %s, the edit list gives %s" % (name, pin, actual or "no net", net or "no net"))

    # tie nets: the tie cell drives, the spare inputs of the cluster load
    for net, number in sorted(tie_nets.items()):
        cells = clusters[number]
        if net not in design["nets"]:
            fail("cluster %03d has no tie net %s" % (number, net))
            continue
        tie = cells.get("tie")
        if tie is not None and pin_net.get((tie, masters[tie_master]["outputs"][0])) != net:
            fail("tie cell %s does not drive %s" % (tie, net))
        loads = 0
        for inst, pin in design["nets"][net]:
            if inst == tie:
                continue
            if inst not in spares:
                fail("tie net %s also holds %s/%s" % (net, inst, pin))
            elif is_output(inst, pin):
                fail("tie net %s is also driven by %s/%s" % (net, inst, pin))
            else:
                loads += 1
                if inst in used and owner[inst] != number:
                    fail("used spare %s pin %s is on %s, the tie net of cluster %03d" % (inst, pin, net, number))
        if not loads:
            fail("tie net %s has no load" % net)

    # spare pins: inputs on the own tie net, outputs unloaded
    spare_flops = sum(1 for name in spares if masters[components[name]["master"]]["sequential"] and not name.endswith("_tie"))
    for name in sorted(spares - used):
        number = owner[name]
        own = "spare_%03d_tie_lo" % number
        master = masters[components[name]["master"]]
        flop = master["sequential"]
        for pin in master["inputs"]:
            net = pin_net.get((name, pin))
            if net == own:
                continue
            if net is None:
                fail("spare %s pin %s is on no net, not on %s" % (name, pin, own))
            elif net in clock_nets:
                if flop and pin == "CLK":
                    fail("spare flop %s is clocked from clock net %s" % (name, net))
                else:
                    fail("spare %s pin %s is on clock net %s" % (name, pin, net))
            elif flop and pin == "SI" and on_chain(net):
                fail("spare flop %s is on a scan chain: its SI is driven by %s" % (name, "/".join(through_repeaters(net))))
            elif net in tie_nets:
                fail("spare %s pin %s is on %s, the tie net of cluster %03d" % (name, pin, net, tie_nets[net]))
            else:
                fail("spare %s pin %s is on net %s, not on %s" % (name, pin, net, own))
        for pin in master["outputs"]:
            net = pin_net.get((name, pin))
            if net is None or (name.endswith("_tie") and net == own):
                continue
            others = [connection for connection in design["nets"][net] if connection != (name, pin)]
            if not others:
                continue
            fail("spare output %s/%s is loaded: net %s holds %s" % (name, pin, net, " ".join("/".join(c) for c in others[:3])))
            if flop:
                chained = [(inst, term) for inst, term in loads_through_repeaters(net)
                           if (inst == "PIN" and term.startswith("scan_out")) or (inst != "PIN" and term == "SI")]
                if chained:
                    fail("spare flop %s is on a scan chain: its %s reaches %s" % (name, pin, "/".join(chained[0])))

    # reach, centre to centre, of one cluster for every type at once
    unplaced = [name for name in logic if components[name]["at"] is None]
    for name in unplaced[:10]:
        fail("cell %s is not placed" % name)
    if len(unplaced) > 10:
        fail("%d more cells are not placed" % (len(unplaced) - 10))
    placed = [name for name in logic if components[name]["at"] is not None]
    worst = None
    if not numbers:
        fail("the design holds no spare clusters")
    elif placed:
        depth = max(slots.count(master) for master in types)
        # spots of each cluster and type, at infinity where a cluster lacks one
        spots_x = numpy.full((len(numbers), len(types), depth), numpy.inf)
        spots_y = numpy.full((len(numbers), len(types), depth), numpy.inf)
        for row, number in enumerate(numbers):
            filled = defaultdict(int)
            for slot, name in clusters[number].items():
                master = components[name]["master"]
                if slot == "tie" or master not in types or components[name]["at"] is None:
                    continue
                column = types.index(master)
                if filled[column] < depth:
                    width, height = size(name)
                    spots_x[row, column, filled[column]] = components[name]["at"][0] / scale + width / 2
                    spots_y[row, column, filled[column]] = components[name]["at"][1] / scale + height / 2
                    filled[column] += 1
        centre_x = numpy.empty(len(placed))
        centre_y = numpy.empty(len(placed))
        for index, name in enumerate(placed):
            width, height = size(name)
            centre_x[index] = components[name]["at"][0] / scale + width / 2
            centre_y[index] = components[name]["at"][1] / scale + height / 2
        reach = numpy.empty(len(placed))
        nearest = numpy.empty(len(placed), dtype=int)
        chunk = max(1, 2000000 // spots_x.size)
        for start in range(0, len(placed), chunk):
            x = centre_x[start:start + chunk, None, None]
            y = centre_y[start:start + chunk, None, None]
            nearest_spot = numpy.abs(x - spots_x[None, :, :, 0]) + numpy.abs(y - spots_y[None, :, :, 0])
            for copy in range(1, depth):
                distance = numpy.abs(x - spots_x[None, :, :, copy]) + numpy.abs(y - spots_y[None, :, :, copy])
                numpy.minimum(nearest_spot, distance, out=nearest_spot)
            farthest_type = nearest_spot.max(axis=2)
            nearest[start:start + chunk] = farthest_type.argmin(axis=1)
            reach[start:start + chunk] = farthest_type.min(axis=1)
        order = numpy.argsort(-reach, kind="stable")
        over = [index for index in order if reach[index] > reach_limit + 1e-6]
        for index in over[:10]:
            if numpy.isinf(reach[index]):
                fail("cell %s at %s has no complete cluster" % (placed[index], um(components[placed[index]]["at"])))
            else:
                fail("cell %s at %s has every spare type within %.1f um (cluster %03d), over %g um" % (
                    placed[index], um(components[placed[index]]["at"]), reach[index], numbers[nearest[index]], reach_limit))
        if len(over) > 10:
            fail("%d more cells are out of reach" % (len(over) - 10))
        worst = (reach[order[0]], placed[order[0]], numbers[nearest[order[0]]])

    # reach of each type from the unused spares alone; a used spare counts as logic
    type_reach = []
    holes = []
    if edits and placed:
        def centres(names):
            points = numpy.empty((len(names), 2))
            for index, name in enumerate(names):
                width, height = size(name)
                points[index] = (components[name]["at"][0] / scale + width / 2, components[name]["at"][1] / scale + height / 2)
            return points

        def nearest(points, spots):
            distance = numpy.full(len(points), numpy.inf)
            index = numpy.full(len(points), -1)
            for start in range(0, len(points) if len(spots) else 0, 10000):
                block = numpy.abs(points[start:start + 10000, None, :] - spots[None, :, :]).sum(axis=2)
                index[start:start + 10000] = block.argmin(axis=1)
                distance[start:start + 10000] = block.min(axis=1)
            return distance, index

        cells = placed + sorted(name for name in used if components[name]["at"] is not None)
        points = centres(cells)
        for master in types:
            pool = sorted(name for name in spares if components[name]["master"] == master
                          and not name.endswith("_tie") and components[name]["at"] is not None)
            free = [name for name in pool if name not in used]
            free_distance, _ = nearest(points, centres(free))
            _, any_index = nearest(points, centres(pool))
            far = int(numpy.argmax(free_distance))
            type_reach.append((master, len(free), len(pool) - len(free), free_distance[far], cells[far]))
            over = numpy.nonzero(free_distance > reach_limit + 1e-6)[0]
            if len(over):
                left_by = sorted(set(pool[any_index[index]] for index in over
                                     if any_index[index] >= 0 and pool[any_index[index]] in used))
                low = points[over].min(axis=0)
                high = points[over].max(axis=0)
                holes.append((master, len(over), free_distance[far], cells[far], low, high, left_by))

    # area
    without = cell_area - spare_area
    share = spare_area / cell_area if cell_area else 0.0
    if share > share_limit:
        fail("spares take %.2f%% of the cell area (%.1f of %.1f um2), over %.1f%%" % (
            100 * share, spare_area, cell_area, 100 * share_limit))
    if without > args.max_cell_area:
        fail("cell area without spares %.1f um2 is over %g um2" % (without, args.max_cell_area))

    # unchanged from placement, and in an ECO from the start layout; the used
    # spares leave their tie nets, so only the pins of the others are compared
    def compare(path, label, as_before):
        before = read_def(path)
        if before["scale"] != scale:
            raise CheckError("%s and %s differ in units" % (path, args.def_file))
        earlier = {name: item for name, item in before["components"].items()
                   if SPARE_NAME.fullmatch(name) and not item["master"].startswith(("FILLER", "DECAP", "TAPCELL"))}
        for name in sorted(set(earlier) - spares):
            fail("spare %s of the %s is gone" % (name, label))
        for name in sorted(spares - set(earlier)):
            fail("spare %s is not in the %s" % (name, label))
        for name in sorted(spares & set(earlier)):
            old, new = earlier[name], components[name]
            if old["master"] != new["master"]:
                fail("spare %s is %s, %s %s" % (name, new["master"], as_before, old["master"]))
            if (old["at"], old["orient"]) != (new["at"], new["orient"]):
                fail("spare %s moved from %s %s to %s %s" % (
                    name, um(old["at"]) if old["at"] else "nowhere", old["orient"], um(new["at"]) if new["at"] else "nowhere", new["orient"]))
            if old["status"] != new["status"]:
                fail("spare %s is %s, %s %s" % (name, new["status"], as_before, old["status"]))
        for net in sorted(tie_nets):
            old = set(pin for pin in before["nets"].get(net, []) if pin[0] not in used)
            new = set(pin for pin in design["nets"].get(net, []) if pin[0] not in used)
            if old != new:
                added = " ".join("+%s/%s" % pin for pin in sorted(new - old)[:3])
                removed = " ".join("-%s/%s" % pin for pin in sorted(old - new)[:3])
                fail("tie net %s differs from the %s: %s" % (net, label, " ".join(filter(None, [added, removed]))))

    if args.placed:
        compare(args.placed, "placed design", "placed as")
    if args.start:
        compare(args.start, "start layout", "in the start layout")

    # summary
    print("clusters %d" % len(numbers))
    print("spares %d (%d tie cells, %d spare flops)" % (len(spares), sum(1 for name in spares if name.endswith("_tie")), spare_flops))
    print("spare_area_um2 %.1f" % spare_area)
    print("spare_share %.4f (limit %g)" % (share, share_limit))
    print("cell_area_without_spares_um2 %.1f (limit %g)" % (without, args.max_cell_area))
    if worst is not None:
        print("worst_reach_um %.1f at %s, cluster %03d (limit %g)" % (worst[0], worst[1], worst[2], reach_limit))
    if args.placed:
        print("spares compared with %s" % args.placed)
    if edits:
        print("spares compared with %s" % args.start)
        print("spares used %d of %d in the edit list %s" % (len(used & set(edits["use"])), len(edits["use"]), args.edits))
        for master, free, taken, distance, cell in type_reach:
            print("unused_reach_um %s %.1f at %s (%d unused, %d used)" % (master, distance, cell, free, taken))
        for master, count, distance, cell, low, high, left_by in holes:
            print("hole %s: %d cells over %g um, worst %.1f um at %s %s, left by %s" % (
                master, count, reach_limit, distance, cell, um(components[cell]["at"]), " ".join(left_by) or "no used spare"))
        print("holes are listed, not failed: %d types" % len(holes))

    def slot_order(name):
        match = SPARE_NAME.fullmatch(name)
        return int(match.group(1)), -1 if match.group(2) == "tie" else int(match.group(2))

    # spare list of the hand-off
    if args.report and not edits:
        with open(args.report, "w") as handle:
            handle.write("%-16s %-22s %9s %9s %-6s %s\n" % ("instance", "master", "x_um", "y_um", "orient", "tie_net"))
            for name in sorted(spares, key=slot_order):
                component = components[name]
                at = component["at"] or (0, 0)
                handle.write("%-16s %-22s %9.3f %9.3f %-6s %s\n" % (
                    name, component["master"], at[0] / scale, at[1] / scale, component["orient"],
                    "spare_%03d_tie_lo" % owner[name]))
    elif args.report:
        def pin_line(name, pin):
            net = pin_net.get((name, pin))
            if net is None:
                return "  %-4s open" % pin
            if is_output(name, pin):
                others = ["/".join(connection) for connection in design["nets"][net] if connection != (name, pin)]
                detail = "to " + " ".join(others[:4]) + (" and %d more" % (len(others) - 4) if len(others) > 4 else "")
                direction = "drives"
            else:
                source = driver(net)
                detail = "from " + ("/".join(source) if source else "no driver")
                direction = "loads"
            listed = edits["nets"].get(net)
            if listed:
                detail += " (%s: %s)" % (listed["role"], listed["function"])
            return "  %-4s %-6s %-28s %s" % (pin, direction, net, detail)

        with open(args.report, "w") as handle:
            handle.write("Spare cells of %s, against the start layout %s and the edit list %s.\n" % (
                args.def_file, args.start, args.edits))
            tie_count = sum(1 for name in spares if name.endswith("_tie"))
            handle.write("%d clusters hold %d spares and %d tie cells, and %d spares are used.\n\n" % (
                len(numbers), len(spares) - tie_count, tie_count, len(used)))
            handle.write("%-16s %-22s %9s %9s %-6s %-18s %s\n" % ("instance", "cell", "x_um", "y_um", "orient", "tie_net", "state"))
            for name in sorted(spares, key=slot_order):
                component = components[name]
                at = component["at"] or (0, 0)
                state = "tie" if name.endswith("_tie") else "used" if name in used else "unused"
                handle.write("%-16s %-22s %9.3f %9.3f %-6s %-18s %s\n" % (
                    name, component["master"], at[0] / scale, at[1] / scale, component["orient"],
                    "spare_%03d_tie_lo" % owner[name], state))

            handle.write("\nUsed spares, with their role and function from the edit list and the nets on their pins:\n\n")
            for name in sorted(used, key=slot_order):
                entry = edits["use"].get(name, {"role": "not in the edit list", "function": ""})
                master = masters[components[name]["master"]]
                handle.write("%s %s at %s, %s: %s\n" % (
                    name, components[name]["master"], um(components[name]["at"]), entry["role"], entry["function"]))
                for pin in master["inputs"] + master["outputs"]:
                    handle.write(pin_line(name, pin) + "\n")

            handle.write("\nEvery logic cell has a cluster within %.1f um that holds every spare type, with the used spares "
                         "counted in place (limit %g um).\n" % (worst[0] if worst else numpy.inf, reach_limit))
            handle.write("\nReach of the unused spares by type, from every placed logic cell and used spare:\n\n")
            handle.write("%-22s %6s %4s %8s  %s\n" % ("type", "unused", "used", "reach_um", "farthest cell and origin"))
            for master, free, taken, distance, cell in type_reach:
                handle.write("%-22s %6d %4d %8.1f  %s %s\n" % (master, free, taken, distance, cell, um(components[cell]["at"])))
            handle.write("\nHoles, where a cell is farther than %g um from the nearest unused spare of a type:\n\n" % reach_limit)
            if holes:
                handle.write("%-22s %5s %8s  %-36s %-30s %s\n" % ("type", "cells", "worst_um", "worst cell and origin", "region of cell centres", "left by"))
            for master, count, distance, cell, low, high, left_by in holes:
                handle.write("%-22s %5d %8.1f  %-36s %-30s %s\n" % (
                    master, count, distance, "%s %s" % (cell, um(components[cell]["at"])),
                    "(%.1f %.1f)-(%.1f %.1f)" % (low[0], low[1], high[0], high[1]), " ".join(left_by) or "no used spare"))
            if not holes:
                handle.write("none\n")
            handle.write("\nThe holes are listed and do not fail the check, because spares are placed to be used. "
                         "A later ECO in a hole must take that type from farther away or build the function from another type.\n")

    if failures:
        print("spare check: %d failures" % len(failures))
        return 1
    print("spare check: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print("spare check cannot run: %s" % error)
        sys.exit(2)
