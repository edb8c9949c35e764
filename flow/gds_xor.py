# ============================================================================
# gds_xor.py    layer-by-layer XOR of two layouts' top cells
# ============================================================================
#
# klayout -zz -r flow/gds_xor.py -rd first=GDS -rd second=GDS [-rd top=CELL] [-rd lyp=LYP] [-rd report=FILE]
#         [-rd held="li1.drawing via4.drawing"]
#
# Lists every layer whose flat shapes differ between the two layouts. Layers named in held are
# masks that must not change: the run fails if one of them differs or is not in the layer file.

import hashlib
import os
import re
import sys

import pya


def fail(message):
    print(f"gds_xor: {message}")
    sys.exit(1)


def read(path, top_name):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with -rd top=CELL")
        top = tops[0]
    return layout, top


def layer_names(path):
    """Names of layer/datatype pairs from a layer properties file, as met1.drawing."""
    names = {}
    if not path:
        return names
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        for match in re.finditer(r"<name>\s*([^<]*?)\s+-\s+(\d+)/(\d+)\s*</name>", handle.read()):
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names


class Contents:
    """Digest of every cell below a top, from its shapes by layer/datatype and its instances."""

    def __init__(self, layout):
        self.layout = layout
        self.keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                     for index in layout.layer_indexes()}
        self.digests = {}

    def digest(self, cell_index):
        if cell_index not in self.digests:
            cell = self.layout.cell(cell_index)
            text = []
            for index in sorted(self.keys, key=self.keys.get):
                shapes = sorted(str(shape) for shape in cell.shapes(index).each())
                if shapes:
                    text.append(f"{self.keys[index]} " + ";".join(shapes))
            text.extend(sorted(self.instance(instance) for instance in cell.each_inst()))
            self.digests[cell_index] = hashlib.sha1("\n".join(text).encode()).hexdigest()
        return self.digests[cell_index]

    def instance(self, instance):
        return f"{self.digest(instance.cell_index)} {instance.cplx_trans} {instance.a} {instance.b} " \
               f"{instance.na} {instance.nb}"


def changed_instances(first, first_top, second, second_top):
    """Boxes of the top's instances that have no identical twin, same content and place, in the other."""
    boxes = []
    for layout, top, other, other_top in ((first, first_top, second, second_top),
                                          (second, second_top, first, first_top)):
        own = Contents(layout)
        theirs = Contents(other)
        counts = {}
        for instance in other_top.each_inst():
            key = theirs.instance(instance)
            counts[key] = counts.get(key, 0) + 1
        region = pya.Region()
        for instance in top.each_inst():
            key = own.instance(instance)
            if counts.get(key, 0) > 0:
                counts[key] -= 1
            else:
                region.insert(instance.bbox())
        boxes.append(region)
    return boxes


def flat(layout, top, index, window):
    if index is None:
        return pya.Region()
    shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, index, window, False))
    return shapes & window


def main(first_path, second_path, top_name, lyp, report, held):
    first, first_top = read(first_path, top_name)
    second, second_top = read(second_path, top_name)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ: {first.dbu} and {second.dbu}")
    names = layer_names(lyp)
    held = held.split()
    if held and not names:
        fail("held layers need a layer properties file (-rd lyp=...)")
    unknown = [name for name in held if name not in names.values()]
    if unknown:
        fail(f"held layers not in {lyp}: {' '.join(unknown)}")

    layers = {}
    for side, layout in ((0, first), (1, second)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # The flat XOR can differ from nothing only where the top's own shapes differ or where an
    # instance has no twin, so both layouts are flattened in that window alone.
    first_boxes, second_boxes = changed_instances(first, first_top, second, second_top)
    moved = (first_boxes + second_boxes).merged()

    lines = [f"gds_xor: {first_path} ({first_top.name}) against {second_path} ({second_top.name}),"
             f" {moved.count()} areas of instances without a twin"]
    differing = 0
    broken = []
    for key in sorted(layers):
        first_index, second_index = layers[key]
        own_first = pya.Region(first_top.shapes(first_index)) if first_index is not None else pya.Region()
        own_second = pya.Region(second_top.shapes(second_index)) if second_index is not None else pya.Region()
        window = ((own_first ^ own_second) + moved).extents().merged()
        if window.is_empty():
            continue
        difference = flat(first, first_top, first_index, window) ^ flat(second, second_top, second_index, window)
        area = difference.area() * first.dbu * first.dbu
        if area == 0:
            continue
        differing += 1
        where = ""
        if first_index is None:
            where = " (only in the second)"
        elif second_index is None:
            where = " (only in the first)"
        lines.append(f"  {key[0]:>3d}/{key[1]:<3d} {names.get(key, ''):20s} {area:14.4f} um2 "
                     f"in {difference.count():6d} polygons{where}")
        if names.get(key, "") in held:
            broken.append(f"{names[key]} ({area:.4f} um2)")
    lines.append(f"gds_xor: {differing} of {len(layers)} layers differ")
    if held:
        if broken:
            lines.append(f"gds_xor: FAIL, held layers differ: {', '.join(broken)}")
        else:
            lines.append(f"gds_xor: PASS, held layers unchanged: {' '.join(held)}")

    for line in lines:
        print(line)
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if broken:
        sys.exit(1)


settings = {}
for name, default in (("first", None), ("second", None), ("top", ""), ("lyp", ""), ("report", ""), ("held", "")):
    value = globals().get(name, default)
    if value is None:
        fail(f"-rd {name}=... is missing")
    settings[name] = value
main(settings["first"], settings["second"], settings["top"], settings["lyp"], settings["report"], settings["held"])
