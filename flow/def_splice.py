#!/usr/bin/env python3
# ============================================================================
# def_splice.py    routed wiring of the touched nets into the edited DEF
# ============================================================================

import argparse

from def_nets import Design, Net, fail, layer_widths

TOOL = "def_splice"


def main():
    parser = argparse.ArgumentParser(description="Splice the touched nets' new wiring into the edited DEF.")
    parser.add_argument("--edit", required=True, help="DEF after the edit")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route, untouched nets special")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layers", required=True, help="routing layers allowed, as met1-met2")
    parser.add_argument("--out", required=True, help="edited DEF with the new wiring")
    parser.add_argument("--wires", required=True, help="the new wiring, one path a line, for the database")
    args = parser.parse_args()

    edit = Design(args.edit)
    routed = Design(args.routed)
    with open(args.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]

    widths, vias, stack = layer_widths([args.lef])
    vias.update(routed.vias)
    routing = [layer for layer in stack if layer in widths]
    low, _, high = args.layers.partition("-")
    if low not in routing or high not in routing or routing.index(low) > routing.index(high):
        fail(TOOL, f"layer range {args.layers} is not two routing layers, lowest first")
    allowed = routing[routing.index(low):routing.index(high) + 1]

    nets = dict(edit.nets)
    used = {}
    lines = []
    for name in touched:
        if name not in routed.nets or name not in edit.nets:
            fail(TOOL, f"touched net {name} is missing from the scratch route or the edit")
        net = Net(routed.nets[name])
        if sorted(net.pins) != sorted(Net(edit.nets[name]).pins):
            fail(TOOL, f"net {name} has other pins in {args.routed} than in {args.edit}")
        if len(net.pins) > 1 and not net.paths:
            fail(TOOL, f"net {name} was not routed")
        nets[name] = routed.nets[name]
        lines.append(f"net {name}")
        for path in net.paths:
            layer = path[1]
            cuts = [word for word in path[2:] if word in vias]
            # Pins lie on li1, below any range, and are reached by a lone via from the range.
            pin_access = path.count("(") == 1 and len(cuts) == 1 and set(vias[cuts[0]]) & set(allowed)
            if layer not in allowed and not pin_access:
                fail(TOOL, f"net {name} has wire on {layer}, outside {args.layers}")
            if not pin_access:
                used.setdefault(layer, set()).add(name)
            for via in cuts:
                for cut in vias[via]:
                    used.setdefault(cut, set()).add(name)
            lines.append("path " + " ".join(path[1:]))

    edit.write(args.out, edit.special, nets)
    with open(args.wires, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{TOOL}: {len(touched)} nets spliced into {args.out}, {args.wires}")
    print(f"{TOOL}: layers drawn by the new wiring, with the number of nets on each (pin vias included)")
    for layer in stack:
        if layer in used:
            print(f"{TOOL}:   {layer:6s} {len(used[layer]):4d}")


if __name__ == "__main__":
    main()
