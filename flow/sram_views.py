#!/usr/bin/env python3
# ============================================================================
# sram_views.py    run-time SRAM Liberty and LEF copies
# ============================================================================
"""Copy an SRAM view for the flow.

Liberty: every data, address, mask and select input gets the SRAM input slew limit of the
constraints, in place of the view's 0.04 ns on address and mask pins, which no cell drives at
ss. SDC sets no limit on a single pin, so the limit reaches the repair and timing steps here.
The pins are listed for sign-off with that reason.

LEF: every input pin gets a gate area for the antenna rule. The kit's LEF has none, so nets
into the macro could break the rule in the GDS while the router's check passes.
"""

import re
import sys

LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")
GROUP = re.compile(r"^\s*(bus|pin)\s*\(\s*([A-Za-z_0-9]+)")
DIRECTION = re.compile(r"^(\s*)direction\s*:\s*input\s*;\s*$")
INPUT = re.compile(r"^(\s*)DIRECTION\s+INPUT\s*;\s*$")
GATE_AREA = 0.06
CONSTRAINTS = "constraints/common/macros.sdc"
SETTING = re.compile(r"^set\s+sram_input_max_transition\s+([0-9.]+)\s*$")
CLOCK_PINS = ("clk0", "clk1")


def input_limit():
    values = [float(match.group(1)) for match in map(SETTING.match, open(CONSTRAINTS)) if match]
    if len(values) != 1:
        sys.exit(f"sram_views.py: {CONSTRAINTS} must set sram_input_max_transition once")
    return values[0]


def liberty_copy(lines):
    limit = input_limit()
    kept = []
    group = None
    pins = 0
    for line in lines:
        if LIMIT.match(line):
            continue
        found = GROUP.match(line)
        if found:
            group = found.group(2)
        kept.append(line)
        found = DIRECTION.match(line)
        if found and group not in CLOCK_PINS:
            kept.append(f"{found.group(1)}max_transition : {limit} ;\n")
            pins += 1
    return kept, pins, f"input pins and buses limited to {limit} ns"


def lef_copy(lines):
    kept = []
    pins = 0
    for line in lines:
        if "ANTENNAGATEAREA" in line:
            sys.exit("sram_views.py: the LEF has gate areas already")
        kept.append(line)
        match = INPUT.match(line)
        if match:
            kept.append(f"{match.group(1)}ANTENNAGATEAREA {GATE_AREA} ;\n")
            pins += 1
    return kept, pins, f"input pins given a gate area of {GATE_AREA} um2"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_views.py KIT.lib|KIT.lef COPY")
    source, target = sys.argv[1:]
    with open(source) as text:
        lines = text.readlines()
    if source.endswith(".lef"):
        kept, changed, what = lef_copy(lines)
    else:
        kept, changed, what = liberty_copy(lines)
    if changed == 0:
        sys.exit(f"sram_views.py: nothing to change in {source}")
    with open(target, "w") as out:
        out.writelines(kept)
    print(f"{target}: {changed} {what}")


if __name__ == "__main__":
    main()
