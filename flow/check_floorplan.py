#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    floorplan and scan targets of the placed design
# ============================================================================
"""Hold the floorplan and placed DEF files and the flow settings to the floorplan and scan targets.

Reads the DEF of the floorplan stage for the starting utilization, and the DEF of the last
placement for everything else. Prints one line for each check and exits 1 if any fails.
"""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from collections import defaultdict

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
MIRROR_Y = {"R0": "MY", "MX": "R180"}
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)")
INVERTERS = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(paths):
    """Plain 'set NAME value' lines of the stage settings."""
    settings = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"^set\s+([A-Z_0-9]+)\s+(.*?)\s*$", line)
            if not found:
                continue
            name, value = found.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
            else:
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    return settings


def read_lefs(paths):
    """Size and pin directions of every macro, and the size of every site, of the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        name = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INOUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters, sites


def statements(path, section):
    """The statements of one DEF section, each as one string without its final ';'."""
    inside = False
    text = []
    with open(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            text.append(line)
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def read_def(path, nets=True):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                break
    units = design["units"]
    design["die"] = [value / units for value in design["die"]]
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        design["components"][words[0]] = {
            "master": words[1],
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": DEF_ORIENT[place.group(4)] if place else None,
        }
    for statement in statements(path, "PINS"):
        if "+ SPECIAL" in statement:
            continue
        name = statement.split()[0]
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        }
    for statement in statements(path, "BLOCKAGES"):
        box = [int(value) / units for value in re.findall(r"-?\d+", statement.split("RECT")[-1])[:4]]
        design["blockages"].append({"soft": "SOFT" in statement, "box": box, "placement": "PLACEMENT" in statement})
    design["straps"] = defaultdict(list)
    for statement in statements(path, "SPECIALNETS"):
        name = statement.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2.0
            design["straps"][name].append((min(int(x1), int(x2)) / units, (min(int(y1), int(y2)) - half) / units,
                                           max(int(x1), int(x2)) / units, (max(int(y1), int(y2)) + half) / units))
    if nets:
        for statement in statements(path, "NETS"):
            name = statement.split()[0]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return design


def read_core(path, sites):
    """Core box from the rows of the DEF."""
    left = bottom = math.inf
    right = top = -math.inf
    units = 1000.0
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                height = sites[words[2]][1] * units
                left, bottom = min(left, x), min(bottom, y)
                right = max(right, x + count * step)
                top = max(top, y + height)
            elif line.startswith("COMPONENTS"):
                break
    return left / units, bottom / units, right / units, top / units


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def check_outline(report, floorplan, masters, settings, core):
    cell_area = macro_area = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif component["master"] != settings["TAP_CELL_NAME"]:
            cell_area += area
    left, bottom, right, top = core
    core_width, core_height = right - left, top - bottom
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    report.check("utilization", abs(utilization - settings["CORE_UTILIZATION"]) <= 1.0,
                 f"{utilization:.2f}% of a {core_width:.1f} x {core_height:.1f} um core "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), target {settings['CORE_UTILIZATION']:.0f}%")
    report.check("frozen core", abs(core_width - settings["CORE_WIDTH"]) < 0.005
                 and abs(core_height - settings["CORE_HEIGHT"]) < 0.005,
                 f"{core_width:.2f} x {core_height:.2f} um, fixed at {settings['CORE_WIDTH']:.2f} x "
                 f"{settings['CORE_HEIGHT']:.2f} um")
    die_left, die_bottom, die_right, die_top = floorplan["die"]
    ring = (left - die_left, bottom - die_bottom, die_right - right, die_top - top)
    report.check("ring", min(ring) >= settings["CORE_MARGIN"] - 0.005 and max(ring) < settings["CORE_MARGIN"] + 2.72,
                 f"core to die {ring[0]:.2f}, {ring[1]:.2f}, {ring[2]:.2f} and {ring[3]:.2f} um "
                 f"(west, south, east, north), die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um")
    aspect = core_width / core_height
    report.check("outline", abs(aspect - settings["CORE_ASPECT_RATIO"]) <= 0.03,
                 f"width over height {aspect:.3f}, target {settings['CORE_ASPECT_RATIO']}, long sides north and south")
    return core


def check_macros(report, placed, masters, settings, core):
    macros = {name: component for name, component in placed["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    boxes = {name: macro_box(component, masters) for name, component in macros.items()}
    channel = settings["MACRO_CHANNEL"]
    left, bottom, right, top = core

    narrow = []
    for name, (x1, y1, x2, y2) in boxes.items():
        if min(x1 - left, y1 - bottom, right - x2, top - y2) < channel - 0.005:
            narrow.append(f"{name} to the core edge")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < channel - 0.005:
                narrow.append(f"{first} to {second} ({gap:.2f} um)")
    report.check("channels", not narrow, f"{len(boxes)} macros at least {channel:.0f} um apart and from the core edge"
                 + ("; " + ", ".join(narrow[:4]) if narrow else ""))

    retry = [name for name in macros if fnmatch.fnmatchcase(name.replace("\\", ""), settings["RETRY_PATTERN"][0]
                                                             if isinstance(settings["RETRY_PATTERN"], list)
                                                             else settings["RETRY_PATTERN"])]
    middle = (bottom + top) / 2.0
    wrong = []
    for name in retry:
        if macros[name]["orient"] != "R0":
            wrong.append(f"{name} {macros[name]['orient']}")
        if boxes[name][2] < right - channel - masters[macros[name]["master"]]["size"][0] - 1.0:
            wrong.append(f"{name} not at the east end")
    for lower, base in ((True, settings["LOWER_ROW_ORIENT"]), (False, settings["UPPER_ROW_ORIENT"])):
        row = sorted((name for name in macros if name not in retry
                      and ((boxes[name][1] + boxes[name][3]) / 2.0 < middle) == lower), key=lambda n: boxes[n][0])
        if not row or macros[row[0]]["master"] != settings["TABLE_MASTER"]:
            wrong.append(f"{'lower' if lower else 'upper'} row does not start with an APID macro at the west end")
        for position, name in enumerate(row):
            expected = MIRROR_Y[base] if position % 2 == 0 and position > 0 else base
            if macros[name]["orient"] != expected:
                wrong.append(f"{name} {macros[name]['orient']}, not {expected}")
    report.check("orientation", not wrong and len(retry) == 1,
                 f"rows {settings['LOWER_ROW_ORIENT']} and {settings['UPPER_ROW_ORIENT']}, every second buffer mirrored, "
                 f"{len(retry)} retry buffer" + ("; " + ", ".join(wrong[:4]) if wrong else ""))
    return boxes


def check_halos(report, placed, masters, settings, boxes):
    halo = settings["MACRO_HALO"]
    hard = [blockage["box"] for blockage in placed["blockages"] if blockage["placement"] and not blockage["soft"]]
    missing = []
    for name, (x1, y1, x2, y2) in boxes.items():
        wanted = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
        if not any(all(abs(a - b) < 0.01 for a, b in zip(box, wanted)) for box in hard):
            missing.append(name)
    inside = []
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["at"] is None:
            continue
        x, y = component["at"]
        width, height = master["size"]
        for x1, y1, x2, y2 in boxes.values():
            if x < x2 + halo and x + width > x1 - halo and y < y2 + halo and y + height > y1 - halo:
                inside.append(name)
                break
    report.check("halos", not missing and not inside,
                 f"{halo:.0f} um keep-out round every macro, {len(inside)} cells inside"
                 + (f"; no blockage at {', '.join(missing[:3])}" if missing else "")
                 + (f"; {', '.join(inside[:3])}" if inside else ""))


def check_pins(report, placed, settings):
    left, bottom, right, top = placed["die"]
    edges = {"west": settings["PINS_WEST"], "east": settings["PINS_EAST"],
             "south": settings["PINS_SOUTH"], "north": settings["PINS_NORTH"]}
    layers = {"west": settings["PIN_HOR_LAYER"], "east": settings["PIN_HOR_LAYER"],
              "south": settings["PIN_VER_LAYER"], "north": settings["PIN_VER_LAYER"]}
    wrong = []
    for name, pin in placed["pins"].items():
        plain = name.replace("\\", "")
        wanted = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(plain, p) for p in patterns)]
        if len(wanted) != 1:
            wrong.append(f"{plain} matches {len(wanted)} edges")
            continue
        if pin["at"] is None:
            wrong.append(f"{plain} unplaced")
            continue
        x, y = pin["at"]
        distance = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distance, key=distance.get)
        if edge != wanted[0] or distance[edge] > 1.0:
            wrong.append(f"{plain} on the {edge} edge, not {wanted[0]}")
        elif pin["layer"] != layers[edge]:
            wrong.append(f"{plain} on {pin['layer']}, not {layers[edge]}")
    report.check("pin sides", not wrong, f"{len(placed['pins'])} signal pins on their interface's edge and layer"
                 + ("; " + ", ".join(wrong[:4]) if wrong else ""))


def check_layers(report, placed, settings, limits):
    metal = lambda name: int(name[3:]) if name.startswith("met") else 0
    top_layer = settings["MAX_ROUTING_LAYER"]
    problems = []
    if limits and limits.get("top_layer") and limits["top_layer"] != top_layer:
        problems.append(f"flow routes to {top_layer}, limit {limits['top_layer']}")
    for name, pin in placed["pins"].items():
        if pin["layer"] and metal(pin["layer"]) > metal(top_layer):
            problems.append(f"{name} on {pin['layer']}")
    report.check("routing layers", not problems,
                 f"signals on {settings['MIN_ROUTING_LAYER']} to {top_layer}, supplies on met5"
                 + ("; " + ", ".join(problems[:4]) if problems else ""))


def check_chains(report, placed, masters, settings):
    components = placed["components"]
    readers = defaultdict(list)
    driver = {}
    port_net = {}
    pin_of = defaultdict(dict)
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
                continue
            pin_of[instance][pin] = net
            direction = masters[components[instance]["master"]]["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                readers[net].append((instance, pin))

    def through_buffers(net):
        """Loads of a net, looking through buffers."""
        found = []
        for instance, pin in readers[net]:
            if BUFFERS.match(components[instance]["master"]) and pin == "A":
                if "X" in pin_of[instance]:
                    found += through_buffers(pin_of[instance]["X"])
            else:
                found.append((instance, pin))
        return found

    root_cache = {}

    def clock_root(net):
        if net in root_cache:
            return root_cache[net]
        root = "unknown"
        ports = [port for port, port_net_name in port_net.items() if port_net_name == net]
        if net in driver:
            instance, _ = driver[net]
            master = components[instance]["master"]
            if "sdlclkp" in master:
                root = clock_root(pin_of[instance]["CLK"])
            elif BUFFERS.match(master) or INVERTERS.match(master):
                root = clock_root(pin_of[instance]["A"])
            else:
                root = "logic " + instance
        elif ports:
            root = ports[0]
        root_cache[net] = root
        return root

    scan_flops = {name for name, component in components.items()
                  if re.match(r"sky130_fd_sc_hd__s?e?df|sky130_fd_sc_hd__sdf", component["master"])
                  and "SCD" in masters[component["master"]]["pins"]}
    plain_flops = [name for name, component in components.items()
                   if re.match(r"sky130_fd_sc_hd__e?df", component["master"])]

    def tree(instance):
        pins = pin_of[instance]
        clock = pins.get("CLK") or pins.get("CLK_N") or pins.get("GATE_N")
        edge = "fall" if "CLK_N" in pins else "rise"
        return (clock_root(clock), edge)

    chains = []
    problems = []
    seen = set()
    count = int(settings["SCAN_CHAINS"])
    for index in range(count):
        start = port_net.get(f"{settings['SCAN_IN_PORT']}[{index}]")
        end_net = port_net.get(f"{settings['SCAN_OUT_PORT']}[{index}]")
        if start is None or end_net is None:
            problems.append(f"chain {index} has no scan ports")
            continue
        ends = {end_net}
        while end_net in driver and BUFFERS.match(components[driver[end_net][0]]["master"]):
            end_net = pin_of[driver[end_net][0]]["A"]
            ends.add(end_net)
        members, lockups = [], 0
        net = start
        while True:
            loads = [(instance, pin) for instance, pin in through_buffers(net)
                     if pin == "SCD" or (pin == "D" and "dlxtn" in components[instance]["master"])]
            if not loads:
                if net not in ends:
                    problems.append(f"chain {index} stops after {len(members)} flops")
                break
            if len(loads) > 1:
                problems.append(f"chain {index} forks after {len(members)} flops")
                break
            instance, pin = loads[0]
            net = pin_of[instance]["Q"]
            if pin == "D":
                lockups += 1
                continue
            if instance in seen:
                problems.append(f"chain {index} loops at {instance}")
                break
            members.append(instance)
            seen.add(instance)
        chains.append((members, lockups))

    # Lockups: one for each change of tree along a chain
    missing_lockups = 0
    wanted_lockups = 0
    for members, lockups in chains:
        changes = sum(1 for a, b in zip(members, members[1:]) if tree(a) != tree(b) and tree(a)[1] == "rise")
        wanted_lockups += changes
        missing_lockups += abs(changes - lockups)
    lengths = [len(members) for members, _ in chains]
    stitched = sum(lengths)
    pattern = settings["SYNC_FIRST_STAGE"]
    pattern = pattern if isinstance(pattern, list) else [pattern]
    bad_ends = [members[-1] for members, _ in chains if members and
                any(fnmatch.fnmatchcase(members[-1].replace("\\", ""), p) for p in pattern)]
    balanced = bool(lengths) and max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths))
    ok = (len(chains) == count and not problems and stitched == len(scan_flops) and balanced
          and missing_lockups == 0 and not bad_ends and not plain_flops)
    detail = (f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"{stitched} of {len(scan_flops)} scan flops, {wanted_lockups} tree changes with "
              f"{sum(lockups for _, lockups in chains)} lockups, {len(plain_flops)} plain flops")
    if problems:
        detail += "; " + ", ".join(problems[:3])
    if missing_lockups:
        detail += f"; lockup latches differ from tree changes by {missing_lockups}"
    if bad_ends:
        detail += f"; ends on a synchronizer first stage: {', '.join(bad_ends[:3])}"
    report.check("scan chains", ok, detail)


def check_sources(report, placed, configuration):
    """The power sources of the sign-off configuration lie on met5 straps at the west and east edges."""
    sources = tomllib.load(open(configuration, "rb")).get("power", {}).get("sources", {})
    left, _, right, _ = placed["die"]
    wrong = []
    count = 0
    for net, points in sources.items():
        for layer, x, y in points:
            count += 1
            on_strap = layer == "met5" and any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in placed["straps"][net])
            at_edge = min(x - left, right - x) <= 2.0
            if not (on_strap and at_edge):
                wrong.append(f"{net} ({x}, {y})")
    straps = sum(len(boxes) for boxes in placed["straps"].values())
    report.check("power sources", count > 0 and not wrong,
                 f"{count} feed points of {configuration} on {straps} met5 straps at the west and east edges"
                 + ("; off a strap end: " + ", ".join(wrong[:4]) if wrong else ""))


def read_limits(path):
    limits = {}
    section = None
    for line in open(path):
        line = line.split("#")[0].strip()
        if line.startswith("["):
            section = line.strip("[]")
        elif section == "routing" and "=" in line:
            key, value = (part.strip() for part in line.split("=", 1))
            limits[key] = value.strip('"')
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the last placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+",
                        default=["flow/settings/floorplan.tcl", "flow/settings/scan.tcl"])
    parser.add_argument("--limits", default="signoff/spb.limits.toml")
    parser.add_argument("--configuration", default="signoff/spb.toml")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters, sites = read_lefs(args.lef)
    report = Report()

    floorplan = read_def(args.floorplan, nets=False)
    core = check_outline(report, floorplan, masters, settings, read_core(args.floorplan, sites))
    placed = read_def(args.placed)
    boxes = check_macros(report, placed, masters, settings, core)
    check_halos(report, placed, masters, settings, boxes)
    check_pins(report, placed, settings)
    check_layers(report, placed, settings, read_limits(args.limits))
    check_chains(report, placed, masters, settings)
    check_sources(report, placed, args.configuration)

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
