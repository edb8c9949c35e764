# ============================================================================
# def_nets.py    nets of a DEF read and written as text
# ============================================================================

import re
import sys

NET_START = re.compile(r"^\s*- ")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
# Options that belong to the path they stand in
IN_PATH = ("SHAPE", "MASK", "STYLE")


def fail(tool, message):
    print(f"{tool}: {message}")
    sys.exit(1)


class Design:
    """A DEF as lines, with the statements of its SPECIALNETS and NETS sections by net name."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.path = path
        self.sections = {}
        for kind in ("SPECIALNETS", "NETS"):
            begin = next((i for i, line in enumerate(self.lines) if line.startswith(kind + " ")), None)
            end = next((i for i, line in enumerate(self.lines) if line.strip() == "END " + kind), None)
            if begin is None or end is None:
                raise ValueError(f"{path} has no {kind} section")
            self.sections[kind] = (begin, end)
        self.special = self.statements("SPECIALNETS")
        self.nets = self.statements("NETS")
        self.units = next(int(line.split()[3]) for line in self.lines if line.startswith("UNITS DISTANCE MICRONS"))
        self.vias = {}
        for line in self.lines[:self.sections["SPECIALNETS"][0]]:
            words = line.split()
            if words[:1] == ["-"] and "LAYERS" in words:
                self.vias[words[1]] = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]

    def statements(self, kind):
        begin, end = self.sections[kind]
        found = {}
        name = None
        for line in self.lines[begin + 1:end]:
            if NET_START.match(line):
                name = line.split()[1]
                if name in found:
                    raise ValueError(f"{self.path}: net {name} twice in {kind}")
                found[name] = []
            if name is None:
                raise ValueError(f"{self.path}: text before the first net of {kind}")
            found[name].append(line)
        return found

    def write(self, path, special, nets):
        """The same DEF with both sections replaced, each a dict of name to statement lines."""
        out = []
        position = 0
        for kind, table in (("SPECIALNETS", special), ("NETS", nets)):
            begin, end = self.sections[kind]
            out.extend(self.lines[position:begin])
            out.append(f"{kind} {len(table)} ;")
            for lines in table.values():
                out.extend(lines)
            out.append(self.lines[end])
            position = end + 1
        out.extend(self.lines[position:])
        with open(path, "w") as handle:
            handle.write("\n".join(out))


class Net:
    """One net statement split into name, pins, options and wiring paths."""

    def __init__(self, lines):
        words = " ".join(lines).split()
        if words[0] != "-" or words[-1] != ";":
            raise ValueError(f"not a net statement: {' '.join(words[:4])}")
        words = words[:-1]
        self.name = words[1]
        self.pins = []
        position = 2
        while position < len(words) and words[position] == "(":
            self.pins.append((words[position + 1], words[position + 2]))
            position += 4
        self.options = []
        self.paths = []
        while position < len(words):
            if words[position] != "+":
                raise ValueError(f"net {self.name}: {words[position]} where an option was expected")
            key = words[position + 1]
            position += 2
            values = []
            while position < len(words) and not (words[position] == "+" and words[position + 1] not in IN_PATH):
                values.append(words[position])
                position += 1
            if key in WIRING:
                path = [key]
                for word in values:
                    if word == "NEW":
                        self.paths.append(path)
                        path = [key]
                    else:
                        path.append(word)
                self.paths.append(path)
            else:
                self.options.append((key, values))

    def statement(self, paths=None):
        """Lines of the statement, with the given paths (words of each, kind first) as wiring."""
        paths = self.paths if paths is None else paths
        head = f"    - {self.name}" + "".join(f" ( {inst} {pin} )" for inst, pin in self.pins)
        head += "".join(" + " + " ".join([key] + values) for key, values in self.options)
        lines = [head]
        kind = None
        for path in paths:
            if path[0] != kind:
                lines.append("      + " + " ".join(path))
                kind = path[0]
            else:
                lines.append("      NEW " + " ".join(path[1:]))
        lines[-1] += " ;"
        return lines


def layer_widths(lef_paths):
    """Default width of each routing layer (microns), the layers of each via and every layer from
    the bottom up, from LEF files."""
    widths = {}
    vias = {}
    stack = []
    for path in lef_paths:
        layer = None
        kind = None
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer, kind = words[1], None
                    stack.append(layer)
                elif words[0] == "VIA" and len(words) >= 2 and layer is None:
                    via = words[1]
                    vias[via] = []
                elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                    layer = via = None
                elif via is not None and words[0] == "LAYER":
                    vias[via].append(words[1])
                elif layer is not None and words[:2] == ["TYPE", "ROUTING"]:
                    kind = "ROUTING"
                elif layer is not None and kind == "ROUTING" and words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
    return widths, vias, stack


def path_shapes(path, widths, via_layers, units):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, layer, x, y) drawn by one regular path."""
    layer = path[1]
    rects = []
    vias = []
    points = []
    x = y = None
    position = 2
    while position < len(path):
        word = path[position]
        if word == "(":
            end = path.index(")", position)
            values = path[position + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((layer, x, y, int(values[2]) if len(values) > 2 else None))
            position = end + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in path[position + 2:position + 6])
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            position += 7
        elif word in ("TAPER", "TAPERRULE", "VIRTUAL", "MASK", "STYLE", "SHAPE"):
            raise ValueError(f"{word} in a path is not handled")
        else:
            layers = via_layers.get(word)
            if layers is None:
                raise ValueError(f"unknown via {word}")
            vias.append((word, layer, x, y))
            metals = [name for name in layers if name in widths]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            position += 1
    for first, second in zip(points, points[1:]):
        if first[0] != second[0]:
            continue
        name = first[0]
        half = round(widths[name] * units / 2)
        (x1, y1, e1), (x2, y2, e2) = first[1:], second[1:]
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
            rects.append((name, low - low_ext, y1 - half, high + high_ext, y1 + half))
        elif x1 == x2:
            (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
            rects.append((name, x1 - half, low - low_ext, x1 + half, high + high_ext))
        else:
            raise ValueError(f"diagonal segment on {name} at ({x1} {y1})")
    return rects, vias
