#!/usr/bin/env python3
# ============================================================================
# clock_power.py    clock power by domain and class of cell
# ============================================================================

import argparse
import bisect
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

DOMAINS = ["clk_core", "clk_sftx", "clk_sfrx", "clk_spw", "hclk"]
CLASSES = ["root gate", "tree cells", "balance cells", "gate copies", "gated stages", "clock gates", "clock pins", "other"]


def fail(message):
    sys.exit(f"clock power: {message}")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_cells(path):
    cells, sinks = [], []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("row\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                _, domain, instance, master, driver, role = fields
                cells.append(dict(domain=domain, instance=plain(instance), master=master, role=role))
            elif fields[0] == "sink":
                _, domain, instance, master, driver, pin, rise, fall = fields
                sinks.append(dict(domain=domain, instance=plain(instance), master=master, driver=plain(driver),
                                  pin=pin, slew=(float(rise), float(fall))))
    if not cells or not sinks:
        fail(f"{path} holds no clock cells or no sinks")
    return cells, sinks


def read_instances(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]))
    if not power:
        fail(f"{path} holds no instances")
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def liberty_group(text, start):
    """Text of the group whose opening brace follows start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced Liberty group")


def numbers(group, name):
    match = re.search(name + r'\s*\(\s*"([^"]*)"\s*\)', group)
    return [float(value) for value in match.group(1).split(",")] if match else None


def clock_pin_tables(text, master, pin):
    """Rise and fall energy tables (pJ against input slew) of a clock pin, or None if not one."""
    start = text.find(f'cell ("{master}")')
    if start < 0:
        return None
    cell = liberty_group(text, start)
    start = cell.find(f'pin ("{pin}")')
    if start < 0:
        return None
    body = liberty_group(cell, start)
    if not re.search(r'clock\s*:\s*"?true', body):
        return None
    tables = {"rise_power": [], "fall_power": []}
    for found in re.finditer(r"internal_power\s*\(\s*\)", body):
        group = liberty_group(body, found.end())
        # Conditional tables would need the duty of their condition, which no register here has.
        if re.search(r"\bwhen\s*:", group):
            fail(f"{master}/{pin}: conditional internal power is not handled")
        for edge in tables:
            at = re.search(edge + r"\s*\(", group)
            if at:
                table = liberty_group(group, at.start())
                tables[edge].append((numbers(table, "index_1") or [0.0], numbers(table, "values")))
    if not tables["rise_power"] or not tables["fall_power"]:
        fail(f"{master}/{pin}: no internal power tables")
    return tables


def lookup(table, slew):
    """Linear in slew, extended past the ends."""
    index, values = table
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (slew - x0) / (x1 - x0)


def pin_energy(tables, slew):
    """Mean energy of one transition (pJ), rise at the rise slew and fall at the fall slew."""
    rise = sum(lookup(table, slew[0]) for table in tables["rise_power"])
    fall = sum(lookup(table, slew[1]) for table in tables["fall_power"])
    return (rise + fall) / 2


def signoff_clock_power(path):
    figures = json.loads(Path(path).read_text()).get("figures", {})
    if "clock_power_mw" not in figures:
        fail(f"{path} has no clock_power_mw")
    return float(figures["clock_power_mw"])


def read_estimate(path):
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        rows[row["domain"]] = row
    if not rows:
        fail(f"{path} holds no estimate")
    return rows


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def cell_class(cell):
    name, domain, master = cell["instance"], cell["domain"], cell["master"]
    if cell["role"] == "root":
        return "root gate"
    if re.fullmatch(rf"{domain}_gate_\d+", name):
        return "gate copies"
    if re.fullmatch(rf"{domain}_(tree|pin_leaf|gated)_.*_b\d+", name):
        return "balance cells"
    if re.fullmatch(rf"{domain}_gated_\d+(_\d+)?", name):
        return "gated stages"
    if re.match(rf"{domain}_(root|tree|pin_leaf|pin_buffer)", name) or name.startswith("clkbuf_"):
        return "tree cells"
    if re.search(r"__(sdlclkp|dlclkp)_", master):
        return "clock gates"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Clock power by domain and class of cell")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--without", required=True)
    parser.add_argument("--with", dest="with_balance", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.cells, args.instances, args.activity, args.liberty, args.figures, args.without,
                 args.with_balance):
        if not Path(path).is_file():
            fail(f"no file {path}")
    cells, sinks = read_cells(args.cells)
    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    liberty = Path(args.liberty).read_text()
    without = read_estimate(args.without)
    with_balance = read_estimate(args.with_balance)

    # Power of each class: count, internal, switching, leakage (W)
    table = {domain: {name: [0, 0.0, 0.0, 0.0] for name in CLASSES} for domain in DOMAINS}
    others = []

    # Sinks: clock pins of registers and latches, and macro pins
    pin_tables = {}
    leaf_drivers = set()
    macro_pins = defaultdict(int)
    unannotated = 0
    shares = {}
    for sink in sinks:
        key = (sink["master"], sink["pin"])
        if key not in pin_tables:
            pin_tables[key] = clock_pin_tables(liberty, *key)
        if pin_tables[key] is None:
            macro_pins[sink["domain"]] += 1
            continue
        rate = activity.get(f"{sink['instance']}.{sink['pin']}")
        if rate is None:
            unannotated += 1
            rate = (0.0, 0.0)
        share = pin_energy(pin_tables[key], sink["slew"]) * 1e-12 * rate[0]
        shares[sink["instance"]] = share
        row = table[sink["domain"]]["clock pins"]
        row[0] += 1
        row[1] += share
        leaf_drivers.add(sink["driver"])

    # Clock cells, whose leaf nets into registers count with the clock pins
    missing = []
    for cell in cells:
        if cell["instance"] not in power:
            missing.append(cell["instance"])
            continue
        internal, switching, leakage = power[cell["instance"]]
        name = cell_class(cell)
        if name == "other":
            others.append(f"{cell['domain']} {cell['instance']} ({cell['master']})")
        row = table[cell["domain"]][name]
        row[0] += 1
        row[1] += internal
        row[3] += leakage
        if cell["instance"] in leaf_drivers:
            table[cell["domain"]]["clock pins"][2] += switching
        else:
            row[2] += switching
    if missing:
        fail(f"{len(missing)} clock cells are not in {args.instances}, first {missing[0]}")

    # The share where nothing else of the register moves is its whole internal power in sign-off.
    still = defaultdict(float)
    for name, (rate, _) in activity.items():
        instance, _, pin = name.rpartition(".")
        if instance in shares and pin not in ("CLK", "GATE", "GATE_N"):
            still[instance] += rate
    quiet = [instance for instance in shares if still.get(instance, 1.0) == 0.0 and instance in power]
    quiet_here = sum(shares[instance] for instance in quiet)
    quiet_signoff = sum(power[instance][0] for instance in quiet)
    quiet_worst = max((abs(shares[instance] - power[instance][0]) / power[instance][0]
                       for instance in quiet if power[instance][0] > 0), default=0.0)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    def mw(value):
        return f"{value * 1e3:9.3f}"

    lines = []
    lines.append("clock power by domain, the workload's activity at tt")
    lines.append(f"cells      {args.cells}")
    lines.append(f"power      {args.instances}")
    lines.append(f"activity   {args.activity}")
    lines.append("clock pins: clock-pin internal power of registers and latches, and the switching of every net")
    lines.append("into them, which is taken off the cell that drives the net")
    lines.append("")
    totals = {}
    for domain in DOMAINS:
        lines.append(f"=== {domain}")
        lines.append(f"  {'class':<14} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  (mW)")
        sums = [0, 0.0, 0.0, 0.0]
        for name in CLASSES:
            count, internal, switching, leakage = table[domain][name]
            if name == "other" and not count:
                continue
            lines.append(f"  {name:<14} {count:>6} {mw(internal)} {mw(switching)} {mw(leakage)} "
                         f"{mw(internal + switching + leakage)}")
            for index, value in enumerate((count, internal, switching, leakage)):
                sums[index] += value
        totals[domain] = sums
        lines.append(f"  {'total':<14} {'':>6} {mw(sums[1])} {mw(sums[2])} {mw(sums[3])} "
                     f"{mw(sums[1] + sums[2] + sums[3])}")
        if macro_pins[domain]:
            lines.append(f"  {macro_pins[domain]} macro clock pins besides, whose power is the macros' own")
        lines.append("")

    lines.append("=== summary (mW, cells in brackets)")
    header = f"  {'domain':<9}" + "".join(f" {name:>15}" for name in CLASSES) + f" {'total':>9}"
    lines.append(header)
    grand = 0.0
    for domain in DOMAINS:
        cells_text = ""
        for name in CLASSES:
            count, internal, switching, leakage = table[domain][name]
            cells_text += f" {(internal + switching + leakage) * 1e3:7.3f} ({count:>5})"
        total = sum(totals[domain][1:])
        grand += total
        lines.append(f"  {domain:<9}{cells_text} {total * 1e3:9.3f}")
    cells_text = ""
    for name in CLASSES:
        count = sum(table[domain][name][0] for domain in DOMAINS)
        total = sum(sum(table[domain][name][1:]) for domain in DOMAINS)
        cells_text += f" {total * 1e3:7.3f} ({count:>5})"
    lines.append(f"  {'all':<9}{cells_text} {grand * 1e3:9.3f}")
    lines.append("")

    cell_power = sum(sum(power[cell["instance"]]) for cell in cells)
    pin_share = sum(table[domain]["clock pins"][1] for domain in DOMAINS)
    signoff = signoff_clock_power(args.figures)
    lines.append("=== against sign-off")
    lines.append(f"  sign-off clock_power_mw                     {signoff:9.3f}")
    lines.append(f"  clock cells here, {len(cells):5d} cells               {cell_power * 1e3:9.3f}")
    lines.append(f"  sign-off less clock cells here              {signoff - cell_power * 1e3:9.3f}")
    lines.append(f"  registers' clock-pin internal power         {pin_share * 1e3:9.3f}")
    lines.append(f"  all domains here                            {grand * 1e3:9.3f}")
    lines.append(f"  clock pins without activity                 {unannotated:9d}")
    lines.append(f"  clock-pin share on {len(quiet)} registers whose other pins never toggle: "
                 f"{quiet_here * 1e3:.4f} mW here, {quiet_signoff * 1e3:.4f} mW sign-off internal, "
                 f"largest difference {quiet_worst * 100:.2f} %")
    for other in others:
        lines.append(f"  other: {other}")
    lines.append("")

    lines.append("=== tree estimate at ss, wires from placement (ns)")
    lines.append("  balance cells left out (without) and as the tree script builds them (with); hclk has the")
    lines.append("  builder's tree, without the shift-mode cell at its pin")
    lines.append(f"  {'domain':<9} {'sinks':>6} {'balance':>8} {'latest':>8} {'skew':>7} {'latest':>8} {'skew':>7}")
    lines.append(f"  {'':<9} {'':>6} {'cells':>8} {'without':>8} {'without':>7} {'with':>8} {'with':>7}")
    for domain in DOMAINS:
        out, built = without.get(domain), with_balance.get(domain)
        if out is None or built is None:
            fail(f"no estimate of {domain}")
        # The builder's tree has no balance cells to leave out.
        if built["balance_cells"] == "-":
            out = {"latest_ns": "-", "skew_ns": "-"}
        lines.append(f"  {domain:<9} {built['sinks']:>6} {built['balance_cells']:>8} {out['latest_ns']:>8} "
                     f"{out['skew_ns']:>7} {built['latest_ns']:>8} {built['skew_ns']:>7}")

    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    print(f"clock power: report written to {args.out}")


if __name__ == "__main__":
    main()
