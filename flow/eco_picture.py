# ============================================================================
# eco_picture.py    layout picture with the cells of one prefix marked
# ============================================================================
#
# klayout -zz -r flow/eco_picture.py -rd gds=GDS -rd def=DEF -rd mark=PREFIX -rd out=PNG
#     [-rd cells=FILE] [-rd nets=FILE]     cells by name and nets whose wires are drawn, one a line

import re
import sys

import pya

# The new cells are a few microns wide on a die of nearly 3 mm, so each is marked by a ring
# of this size.
MARK_UM = 90.0
WIDTH_PX = 1200
SHOWN = {(70, 20), (71, 20)}      # met3 and met4


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the
# status given as a number.
def fail(message):
    print(f"eco_picture: {message}")
    sys.exit(1)


def marked_cells(def_path, prefix, names=()):
    cells = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and (match.group(1).startswith(prefix) or match.group(1) in names):
                cells.append((int(match.group(2)), int(match.group(3))))
    return cells


def listed(path):
    return {line.strip() for line in open(path) if line.strip()} if path else set()


# Wires of the listed nets as DEF points of their segments
def net_wires(def_path, nets):
    wires, inside, current = [], False, None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                current = words[1] if words[1] in nets else None
            if current is None:
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
            previous = None
            for x, y in points:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) if previous \
                    else (int(x), int(y))
                if previous is not None and point != previous:
                    wires.append((previous, point))
                previous = point
    return wires


def main(gds, def_path, prefix, out, names=(), nets=()):
    view = pya.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = layout.cell("spb")
    if top is None:
        fail(f"no cell spb in {gds}")
    view.select_cell(top.cell_index(), 0)

    cells = marked_cells(def_path, prefix, names)
    if not cells:
        fail(f"no cell named {prefix}* or listed in {def_path}")
    marks = layout.layer(pya.LayerInfo(1000, 0, "eco"))
    half = int(MARK_UM / 2 / layout.dbu)
    ring = int(15.0 / layout.dbu)
    for x, y in cells:
        outer = pya.Region(pya.Box(x - half, y - half, x + half, y + half))
        inner = pya.Region(pya.Box(x - half + ring, y - half + ring, x + half - ring, y + half - ring))
        top.shapes(marks).insert(outer - inner)
    wire = int(4.0 / layout.dbu)
    scale = layout.dbu * 1000.0
    for (x1, y1), (x2, y2) in net_wires(def_path, nets):
        path = pya.Path([pya.Point(int(x1 / scale), int(y1 / scale)), pya.Point(int(x2 / scale), int(y2 / scale))], wire)
        top.shapes(marks).insert(path)

    # Only the upper signal layers are drawn, so that the cells' own layers do not cover the marks.
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = (node.source_layer, node.source_datatype) in SHOWN
        view.set_layer_properties(layers, node)
        layers.next()
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xFF00FF
    properties.frame_color = 0xFF00FF
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = top.bbox()
    height = int(WIDTH_PX * box.height() / box.width())
    view.save_image(out, WIDTH_PX, height)
    print(f"eco_picture: {len(cells)} cells marked in {out}")


main(gds, def_path=globals()["def"], prefix=mark, out=out, names=listed(globals().get("cells")),
     nets=listed(globals().get("nets")))
