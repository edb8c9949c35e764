#!/usr/bin/env python3
# ============================================================================
# def_hold.py    untouched nets of an edited DEF made special
# ============================================================================

import argparse

from def_nets import Design, Net, fail, layer_widths, path_shapes

TOOL = "def_hold"


def touched_nets(start, edit):
    """Nets that gained or lost a pin between the two DEFs, new and removed nets included."""
    names = set(start.nets) | set(edit.nets)
    changed = set()
    for name in names:
        if name not in start.nets or name not in edit.nets:
            changed.add(name)
        elif sorted(Net(start.nets[name]).pins) != sorted(Net(edit.nets[name]).pins):
            changed.add(name)
    return changed


def held_statement(net, widths, vias, units):
    """The net as a special net: its pins, its wire shapes as rectangles and its vias."""
    rects = []
    placed = []
    for path in net.paths:
        if path[0] != "ROUTED":
            fail(TOOL, f"net {net.name} has {path[0]} wiring")
        try:
            shapes, cuts = path_shapes(path, widths, vias, units)
        except ValueError as error:
            fail(TOOL, f"net {net.name}: {error}")
        rects.extend(shapes)
        placed.extend(cuts)
    lines = [f"    - {net.name}" + "".join(f" ( {inst} {pin} )" for inst, pin in net.pins)
             + "".join(" + " + " ".join([key] + values) for key, values in net.options)]
    for layer, x1, y1, x2, y2 in rects:
        # The reader takes a special rectangle only with an even side, so one with two odd sides
        # goes in as two that overlap by all but one unit of its height.
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            pieces = [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
        else:
            pieces = [(x1, y1, x2, y2)]
        for left, bottom, right, top in pieces:
            lines.append(f"      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
    for number, (via, layer, x, y) in enumerate(placed):
        word = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"      {word} {layer} 0 ( {x} {y} ) {via}")
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser(description="Turn every untouched net of an edited DEF into a special net.")
    parser.add_argument("--start", required=True, help="DEF before the edit")
    parser.add_argument("--edit", required=True, help="DEF after the edit")
    parser.add_argument("--touched", required=True, help="nets that the edit names, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--out", required=True, help="DEF with the untouched nets held")
    parser.add_argument("--list", required=True, help="every touched net, one a line")
    args = parser.parse_args()

    start = Design(args.start)
    edit = Design(args.edit)
    with open(args.touched) as handle:
        named = {line.strip() for line in handle if line.strip()}
    found = touched_nets(start, edit)
    unnamed = sorted(found - named)
    if unnamed:
        fail(TOOL, f"{len(unnamed)} nets changed pins but are not in {args.touched}: {' '.join(unnamed[:10])}")
    missing = sorted(name for name in named if name not in edit.nets)
    if missing:
        fail(TOOL, f"{len(missing)} touched nets are not in {args.edit}: {' '.join(missing[:10])}")
    if set(start.special) != set(edit.special):
        fail(TOOL, "the special nets differ between start and edit")

    widths, vias, _ = layer_widths(args.lef)
    vias.update(edit.vias)

    special = dict(edit.special)
    nets = {}
    shapes = 0
    for name, lines in edit.nets.items():
        net = Net(lines)
        if name in named:
            net.paths = []
            nets[name] = net.statement()
        else:
            if name in edit.special:
                fail(TOOL, f"net {name} is special already")
            special[name] = held_statement(net, widths, vias, edit.units)
            shapes += len(special[name]) - 1

    edit.write(args.out, special, nets)
    with open(args.list, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(named)))
    print(f"{TOOL}: {len(named)} touched nets to route ({len(found)} changed pins), "
          f"{len(special) - len(edit.special)} nets held with {shapes} shapes, {args.out}")


if __name__ == "__main__":
    main()
