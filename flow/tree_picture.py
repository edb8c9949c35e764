# ============================================================================
# tree_picture.py    layout picture with one clock network drawn
# ============================================================================
#
# klayout -zz -r flow/tree_picture.py -rd gds=GDS -rd def=DEF -rd clock=PIN -rd out=PNG [-rd mark=PREFIX]

import re
import sys

import pya

WIDTH_PX = 1200
SHOWN = {(70, 20): 0x4a4226, (71, 20): 0x3a3020}      # met3 and met4, dimmed

# A pixel covers about 2.4 um of the die, so the wires are widened to stay visible.
WIRE_UM = 3.0
LEAF_MARK_UM = 12.0
GATE_MARK_UM = 8.0
SPARE_MARK_UM = 90.0
SPARE_RING_UM = 15.0

GATE = re.compile(r"__(sdlclkp|dlclkp)_")
REPEATER = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$")
OUTPUTS = ("X", "Y", "GCLK")
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def fail(message):
    print(f"tree_picture: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def def_statements(path):
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            lines.append(line)
            if words[-1] == ";":
                yield section, " ".join(lines)
                lines = []


def read_def(path):
    places = {}
    pin_nets = {}
    connections = {}
    routes = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for section, text in def_statements(path):
        if section == "COMPONENTS":
            match = placed.match(text)
            if match:
                places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif section == "PINS":
            words = text.split()
            if "NET" in words:
                pin_nets[words[1]] = words[words.index("NET") + 1]
        else:
            # The connections come first and the wires start at the first + after them.
            words = text.split()
            name = words[1]
            terminals = []
            index = 2
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                terminals.append((words[index + 1], words[index + 2]))
                index = end + 1
            connections[name] = terminals
            routes[name] = words[index:]
    return places, pin_nets, connections, routes


# ----------------------------------------------------------------------------
# Network tracing
# ----------------------------------------------------------------------------

def cell_outputs(master, pin):
    if GATE.search(master):
        return ("GCLK",) if pin == "CLK" else ()
    if REPEATER.search(master):
        return ("X", "Y") if pin == "A" else ()
    return ()


def trace(start, places, connections):
    terminal_nets = {}
    for net, terminals in connections.items():
        for terminal in terminals:
            terminal_nets[terminal] = net

    nets = [start]
    seen = {start}
    drawn = []
    repeaters = set()
    gates = set()
    leaves = set()
    sinks = 0
    for net in nets:
        feeds_cells = False
        feeds_repeaters = False
        for cell, pin in connections.get(net, []):
            if cell == "PIN":
                continue
            master = places.get(cell, ("",))[0]
            outputs = cell_outputs(master, pin)
            if not outputs:
                if pin not in OUTPUTS or not (GATE.search(master) or REPEATER.search(master)):
                    sinks += 1
                continue
            feeds_cells = True
            if GATE.search(master):
                gates.add(cell)
            else:
                repeaters.add(cell)
                feeds_repeaters = True
            for output in outputs:
                below = terminal_nets.get((cell, output))
                if below and below not in seen:
                    seen.add(below)
                    nets.append(below)

        # Nets that feed only registers and macros are left out, and their drivers are the leaves.
        if feeds_cells:
            drawn.append(net)
        if not feeds_repeaters:
            leaves.update(cell for cell, pin in connections.get(net, []) if pin in ("X", "Y") and cell in repeaters)
    return nets, drawn, repeaters, gates, leaves, sinks


# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

def wire_segments(words):
    segments = []
    previous = None
    virtual = False
    index = 0
    while index < len(words):
        word = words[index]
        if word in ROUTE_STARTS:
            previous = None
            index += 2
            continue
        if word == "+":
            previous = None
        elif word == "VIRTUAL":
            virtual = True
        elif word == "RECT":
            index = words.index(")", index) + 1
            continue
        elif word == "(":
            end = words.index(")", index)
            x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
            y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
            if previous is not None and not virtual and (x, y) != previous:
                segments.append((previous, (x, y)))
            previous = (x, y)
            virtual = False
            index = end + 1
            continue
        index += 1
    return segments


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def add_layer(view, number, color):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


def main(gds, def_path, clock, prefix, out):
    places, pin_nets, connections, routes = read_def(def_path)
    if clock not in pin_nets:
        fail(f"no pin {clock} in {def_path}")
    nets, drawn, repeaters, gates, leaves, sinks = trace(pin_nets[clock], places, connections)
    if not repeaters and not gates:
        fail(f"no buffer, inverter or clock gate behind pin {clock}")

    view = pya.LayoutView()
    view.set_config("drawing-workers", "1")
    view.load_layout(gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = layout.cell("spb")
    if top is None:
        fail(f"no cell spb in {gds}")
    view.select_cell(top.cell_index(), 0)

    # Tree wires
    wires = layout.layer(pya.LayerInfo(1001, 0, "tree"))
    half = int(WIRE_UM / 2 / layout.dbu)
    count = 0
    for net in drawn:
        for start, end in wire_segments(routes[net]):
            path = pya.Path([pya.Point(*start), pya.Point(*end)], 2 * half, half, half)
            top.shapes(wires).insert(path)
            count += 1
    if not count:
        fail(f"no routed wire on the {len(drawn)} nets of the {clock} network")

    # Leaves and gates
    for number, cells, mark_um in ((1002, leaves, LEAF_MARK_UM), (1003, gates, GATE_MARK_UM)):
        shapes = top.shapes(layout.layer(pya.LayerInfo(number, 0)))
        size = int(mark_um / 2 / layout.dbu)
        for cell in cells:
            _, x, y = places[cell]
            shapes.insert(pya.Box(x - size, y - size, x + size, y + size))

    # Spare cells
    spares = [place for name, place in places.items() if prefix and name.startswith(prefix)]
    if prefix and not spares:
        fail(f"no cell named {prefix}* in {def_path}")
    ring_half = int(SPARE_MARK_UM / 2 / layout.dbu)
    ring = int(SPARE_RING_UM / layout.dbu)
    spare_layer = layout.layer(pya.LayerInfo(1000, 0, "spares"))
    for _, x, y in spares:
        outer = pya.Region(pya.Box(x - ring_half, y - ring_half, x + ring_half, y + ring_half))
        inner = outer.sized(-ring)
        top.shapes(spare_layer).insert(outer - inner)

    # Only the upper signal layers are drawn, dimmed, so that the marks stand out.
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        key = (node.source_layer, node.source_datatype)
        node.visible = key in SHOWN
        if node.visible:
            node.fill_color = SHOWN[key]
            node.frame_color = SHOWN[key]
        view.set_layer_properties(layers, node)
        layers.next()
    # A layer added later is drawn over the ones before it.
    add_layer(view, 1000, 0xFF00FF)
    add_layer(view, 1003, 0xFFFFFF)
    add_layer(view, 1001, 0x00E5FF)
    add_layer(view, 1002, 0x00E5FF)

    view.zoom_fit()
    box = top.bbox()
    height = int(WIDTH_PX * box.height() / box.width())
    view.save_image(out, WIDTH_PX, height)
    print(f"tree_picture: {clock} network of {len(nets)} nets, {len(repeaters)} buffers and inverters, "
          f"{len(gates)} gates, {sinks} sinks")
    print(f"tree_picture: {len(drawn)} nets drawn ({count} wire segments), {len(leaves)} leaves and "
          f"{len(gates)} gates marked, {len(spares)} spare cells marked in {out}")


main(gds, def_path=globals()["def"], clock=globals().get("clock", "clk_core"), prefix=globals().get("mark", ""),
     out=out)
