"""Reading of LEF macros and of a placed or routed DEF, as the project's checks need them."""

import re


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.outputs = set()
        self.inputs = set()


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not macro.kind:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    (macro.outputs if words[1] == "OUTPUT" else macro.inputs).add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = ""
        self.wire = {}
        self.vias = 0


def _statements(handle, end):
    """Yields the statements of a DEF section, each a list of words from '-' to ';'."""
    words = []
    for line in handle:
        if line.strip().startswith("END " + end):
            return
        words.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        while ";" in words:
            at = words.index(";")
            yield words[:at]
            words = words[at + 1:]


def read_def(path, with_routes=False):
    design = Design()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design.die = tuple(value / design.units for value in numbers[:4])
            elif words[0] == "ROW":
                # ROW name site x y orient DO count BY 1 STEP step 0
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design.rows.append((x / design.units, y / design.units, count * step / design.units, words[2]))
            elif words[0] == "COMPONENTS":
                for statement in _statements(handle, "COMPONENTS"):
                    if statement and statement[0] == "-":
                        design.components[statement[1]] = statement[2]
            elif words[0] == "PINS":
                for statement in _statements(handle, "PINS"):
                    if statement and statement[0] == "-":
                        net = statement[statement.index("NET") + 1] if "NET" in statement else statement[1]
                        design.pins[statement[1]] = net
            elif words[0] == "NETS":
                for statement in _statements(handle, "NETS"):
                    if not statement or statement[0] != "-":
                        continue
                    net = Net(statement[1])
                    design.nets[net.name] = net
                    _read_net(net, statement[2:], design.units, with_routes)
    return design


def _read_net(net, words, units, with_routes):
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "(" and layer is None:
            net.connections.append((words[index + 1], words[index + 2]))
            index += 4
            continue
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "USE":
                net.use = words[index + 2]
                index += 3
                continue
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 2]
                last = None
                index += 3
                continue
            layer = None if keyword not in ("ROUTED", "FIXED", "COVER") else layer
            index += 2
            continue
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if layer is not None and word == "(":
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            end = index + 3
            if words[end] != ")":
                end += 1
            if last is not None and with_routes:
                length = (abs(x - last[0]) + abs(y - last[1])) / units
                net.wire[layer] = net.wire.get(layer, 0.0) + length
            last = (x, y)
            index = end + 1
            continue
        if layer is not None and word == "RECT":
            index += 7
            continue
        if layer is not None and word not in (")", "MASK", "VIRTUAL") and not word.isdigit():
            # a via name: the route goes on from the same point on the via's other layer
            net.vias += 1
        index += 1
