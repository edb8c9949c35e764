#!/usr/bin/env python3
# ============================================================================
# views_readme.py    notes of the hand-off views folder
# ============================================================================

import os
import re
import subprocess
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

VIEWS = [
    ("spb.gds", "layout of the block, with the kit's cell and SRAM layouts merged"),
    ("spb.lef", "abstract with signal pins on met2 and met3, obstructions and the met5 supply straps"),
    ("spb.v", "routed netlist, without supply ports"),
] + [(f"spb_{corner}.lib", f"timing model at {corner}") for corner in CORNERS] + [
    (f"spb_{corner}.spef", f"parasitics of the routed nets at {corner}") for corner in CORNERS] + [
    ("spb_func.sdc", "functional mode constraints, every name resolved"),
    ("spb_shift.sdc", "scan shift mode constraints, every name resolved"),
]


def sram_ports(path):
    text = open(path).read(4000)
    match = re.search(r"Arcs of these ports pass an SRAM and are estimates at ss and ff: ([^.]+)\.", text, re.S)
    if match:
        return " ".join(match.group(1).split())
    if "No port arc passes an SRAM." in text:
        return ""
    sys.exit(f"views_readme.py: {path} has no note on the SRAM view")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: views_readme.py VIEW_DIR")
    folder = sys.argv[1]
    missing = [name for name, _ in VIEWS if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        sys.exit(f"views_readme.py: missing from {folder}: {' '.join(missing)}")
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()

    width = max(len(name) for name, _ in VIEWS)
    lines = [
        "spb hand-off views",
        "==================",
        "",
        f"Written by make views from the routed design of commit {commit or 'unknown'}.",
        "",
    ]
    lines += [f"{name.ljust(width)}  {text}" for name, text in VIEWS]

    ports = {corner: sram_ports(os.path.join(folder, f"spb_{corner}.lib")) for corner in CORNERS}
    lines += [
        "",
        "Estimates",
        "---------",
        "",
        "The SRAM macros (sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8) have a",
        "typical view only, which every corner reads with a derate of 0.90 early and 1.10 late. The",
        "following figures rest on that view and are estimates at ss and ff:",
        "",
        "- every path of the netlist that starts or ends at an SRAM, timed with the SDC and SPEF;",
        "- the SRAM clock pins' loads in the clock tree delays of the Liberty models.",
        "",
    ]
    if any(ports.values()):
        lines.append("The Liberty arcs of these ports pass an SRAM and are estimates as well: " +
                     "; ".join(f"{corner}: {ports[corner]}" for corner in CORNERS if ports[corner]) + ".")
    else:
        lines.append("No port arc of the Liberty models passes an SRAM.")
    lines += [
        "",
        "The Liberty models leave out exceptions given with -to, so the stop acknowledges and scan outputs",
        "appear there as plain clock-to-output arcs. The SDC holds their bounds (set_max_delay",
        "-ignore_clock_latency of 12.8 ns, no hold check) in functional mode.",
        "",
        "The constraints in the SDC files are written from the project's constraints/ folder, which",
        "remains their source. Port delays count from the register named by -reference_pin.",
    ]
    with open(os.path.join(folder, "README"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{folder}/README: {len(VIEWS)} views")


if __name__ == "__main__":
    main()
