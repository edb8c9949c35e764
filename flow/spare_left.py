#!/usr/bin/env python3
# ============================================================================
# spare_left.py    spare cells of a layout by group, used and free
# ============================================================================
#
# python3 flow/spare_left.py --def DEF [--used SPARES_JSON]
#
# Reads the placed spare cells (instances named spare_*) from the DEF and, for an ECO, the spares
# that its mapping used (spares.json of the cone stage). Prints one line per group of the spare
# grid (spare_gNN_*) with its place, its cells, the ones used and the free ones by function, then
# the spare flip-flops of each domain and the totals. A report; it judges nothing, and fails only
# when an input is missing or unreadable or a used spare is not in the layout.

import argparse
import collections
import json
import re
import sys


def fail(message):
    sys.exit(f"spare_left: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", help="spares.json of an ECO's cone stage")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        fail(f"{args.def_file} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))

    spares = {}
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             components.group(1), re.M):
        spares[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    if not spares:
        fail(f"{args.def_file} has no placed spare cells")

    used = set()
    if args.used:
        try:
            report = json.load(open(args.used))
        except (OSError, ValueError) as error:
            fail(f"cannot read {args.used}: {error}")
        used = {gate["spare"] for gate in report.get("spare_gates", [])}
        missing = sorted(used - set(spares))
        if missing:
            fail(f"used spares not placed in the layout: {' '.join(missing)}")

    groups = collections.defaultdict(list)
    flops = collections.defaultdict(list)
    for name, (master, x, y) in spares.items():
        grid = re.match(r"spare_g(\d+)_(\w+)$", name)
        if grid:
            groups[int(grid.group(1))].append((grid.group(2), name, x, y))
        else:
            flop = re.match(r"spare_([a-z]+)_ff\d+(_tie)?$", name)
            if not flop:
                fail(f"spare instance {name} is neither in a group nor a spare flop")
            if not flop.group(2):
                flops[flop.group(1)].append(name)

    # Tie cells hold the unused inputs and are no spare function.
    def function(kind):
        return re.sub(r"[ab]$", "", kind) if kind not in ("hi", "lo", "tie") else None

    print(f"spare_left: {args.def_file}, {len(spares)} spare instances with their tie cells, {len(used)} used")
    print(f"{'group':6s} {'x (um)':>8s} {'y (um)':>8s} {'cells':>5s} {'used':>4s}  free by function")
    total_cells = total_used = 0
    free_total = collections.Counter()
    for number in sorted(groups):
        members = [member for member in groups[number] if function(member[0])]
        x = min(member[2] for member in groups[number])
        y = min(member[3] for member in groups[number])
        free = collections.Counter(function(kind) for kind, name, _, _ in members if name not in used)
        count_used = sum(1 for _, name, _, _ in members if name in used)
        free_total.update(free)
        total_cells += len(members)
        total_used += count_used
        print(f"g{number:<5d} {x:8.1f} {y:8.1f} {len(members):5d} {count_used:4d}  "
              + " ".join(f"{kind} {free[kind]}" for kind in sorted(free)))
    print("spare flops: " + ", ".join(f"{domain} {len(flops[domain])} ({sum(1 for name in flops[domain] if name in used)} used)"
                                      for domain in sorted(flops)))
    print(f"spare_left: {len(groups)} groups, {total_cells} gates, {total_used} used; free "
          + ", ".join(f"{kind} {free_total[kind]}" for kind in sorted(free_total)))


if __name__ == "__main__":
    main()
