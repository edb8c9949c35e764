#!/usr/bin/env python3
# ============================================================================
# eco_start.py    identity of an ECO's start layout
# ============================================================================
"""Compare a rebuilt routed DEF with the start that an ECO was made on.

The start file holds the digest of the DEF without its comment lines, the layout tool's version
line, the thread count and figures read from the DEF. With --write the file is made from the DEF
given. Otherwise every figure is compared and the differing ones are printed. A start whose
digest or figures differ also gets a row in the pending list and a non-zero exit, so that the
ECO stops.
"""

import argparse
import hashlib
import json
import pathlib
import re
import sys

# Fill, decap and tap cells and the macros are not counted as placed cells.
UNCOUNTED = re.compile(r"sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_\d+$|sky130_sram_")

# Clock network: the tree's buffers, inverters and delay cells, the clock gates, and the wire of
# the clock nets
CLOCK_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|sdlclkp|dlclkp)_\d+$")


NOTED = ("layout_tool", "threads")


def read_def(path):
    digest = hashlib.sha256()
    version = ""
    placed = components = 0
    wire_dbu = clock_dbu = clock_cells = 0
    clock_net = False
    section = None
    units = 1000
    pending_dbu = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                # The writer's version and source, without its name
                if "generated-by" in line:
                    version = " ".join(line.split(":", 1)[1].split()[1:])
                continue
            digest.update(line.encode())
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components += 1
                if not UNCOUNTED.match(words[2]):
                    placed += 1
                if CLOCK_CELL.match(words[2]):
                    clock_cells += 1
            elif section == "NETS":
                if words[0] == "-":
                    clock_net = False
                if "USE" in words and words[words.index("USE") + 1:words.index("USE") + 2] == ["CLOCK"]:
                    clock_net = True
                length = segment_length(words)
                wire_dbu += length
                pending_dbu.append(length)
                if words[-1] == ";" or line.rstrip().endswith(";"):
                    if clock_net:
                        clock_dbu += sum(pending_dbu)
                    pending_dbu.clear()
    return {
        "def_digest": digest.hexdigest(),
        "layout_tool": version,
        "components": components,
        "placed_cells": placed,
        "wire_length_um": round(wire_dbu / units, 1),
        "clock_cells": clock_cells,
        "clock_wire_um": round(clock_dbu / units, 1),
    }


# Length of the wires on one line of a routed net: ( x y ) points, '*' repeats a coordinate.
def segment_length(words):
    if not any(word in ("ROUTED", "NEW") for word in words):
        return 0
    length = 0
    previous = None
    index = 0
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index += 4
            continue
        if words[index] in ("ROUTED", "NEW"):
            previous = None
        if words[index] == "RECT":
            index = words.index(")", index) + 1
            continue
        index += 1
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start", required=True, help="committed start file")
    parser.add_argument("--threads", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", required=True, help="key of the pending row written on a mismatch")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    figures = read_def(args.def_path)
    figures["threads"] = args.threads
    start = pathlib.Path(args.start)
    if args.write:
        start.write_text(json.dumps(figures, indent=1) + "\n")
        print(f"eco_start: wrote {start}")
        return

    # The layout decides: another tool version or thread count that gives the same DEF is noted,
    # and the ECO goes on.
    recorded = json.loads(start.read_text())
    for name in sorted(figures):
        print(f"eco_start: {name:<16} {figures[name]}")
    for name in NOTED:
        if recorded.get(name) != figures.get(name):
            print(f"eco_start: note: {name} {recorded.get(name)} -> {figures.get(name)}, with the same layout")
    differing = [f"{name} {recorded.get(name)} -> {figures.get(name)}"
                 for name in sorted(set(recorded) | set(figures))
                 if name not in NOTED and recorded.get(name) != figures.get(name)]
    if not differing:
        print("eco_start: the start equals the recorded start")
        return

    for line in differing:
        print(f"eco_start: differs: {line}")
    row = f"{args.key:<24} the rebuilt start differs from the recorded one: " + "; ".join(differing)
    pending = pathlib.Path(args.pending)
    rows = pending.read_text().splitlines() if pending.exists() else []
    rows = [existing for existing in rows if not existing.startswith(args.key + " ")]
    pending.write_text("\n".join(rows + [row]) + "\n")
    print(f"eco_start: row written to {pending}: {row}")
    sys.exit("eco_start: the ECO stops, since its start is not the recorded one")


if __name__ == "__main__":
    main()
