#!/usr/bin/env python3
# ============================================================================
# gate_table.py    clock gate states against the specification table
# ============================================================================
"""Check the clock-gate table of the Specification (section 2.6) on the RTL or a netlist.

'bench' writes a testbench that takes spb through every state of the table and prints, for each
window, the clock and gated-clock edges of every clock_gate cell. 'judge' reads that log and
compares each cell with the table.
"""

import argparse
import fnmatch
import json
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from reset_state import read_ports  # noqa: E402

CELL = "sky130_fd_sc_hd__sdlclkp_1"
SECTION = "2.6 Gate states"
STATES = ["Reset", "Link reset", "Recovery", "Stopped", "Running", "Scan shift"]
HELD_HIGH = ["ahb_hready"]
RESETS = ["rst_core_n", "rst_sftx_n", "rst_sfrx_n", "rst_spw_n", "hresetn"]

# Each window is judged for one state of the table. The times are in ns from the start, and each
# window ends before the next step of the sequence.
WINDOWS = [
    ("Reset", 400, 1000),          # all resets low
    ("Recovery", 1300, 4000),      # all released at 1,000
    ("Running", 5000, 7000),
    ("Stopped", 8000, 9500),       # every stop request from 7,000 to 9,500
    ("Link reset", 11400, 12400),  # rst_sftx_n alone from 11,000 to 12,500
    ("Recovery", 13000, 15500),
    ("Recovery", 16600, 19300),    # clk_sfrx absent from 15,600 to 16,600
    ("Scan shift", 20900, 21900),  # test_mode and scan_en from 20,500
]
STEPS = {
    1000: [f"{name} = 1;" for name in RESETS],
    7000: ["pm_stop_req = 3'b111;"],
    9500: ["$display(\"STOP ACK %b at %0.1f ns\", pm_stop_ack, $realtime);", "pm_stop_req = 3'b000;"],
    11000: ["rst_sftx_n = 0;"],
    12500: ["rst_sftx_n = 1;"],
    15600: ["sfrx_running = 0;"],
    16600: ["sfrx_running = 1;"],
    20500: ["$assertoff;", "test_mode = 1;", "scan_en = 1;"],
}
END_NS = 22100


# ----------------------------------------------------------------------------
# Cells of the design
# ----------------------------------------------------------------------------

def rtl_cells(files, listing):
    """Paths of the clock_gate cells in the elaborated RTL."""
    blackbox = (pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                / "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v")
    models = " ".join(sorted(str(path) for path in pathlib.Path("tb/models").glob("*.v")))
    script = (f"read_verilog -lib {blackbox}; read_verilog -lib {models}; "
              f"read_slang {' '.join(files)} --top spb; flatten; select -write {listing} t:{CELL}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"gate_table: elaboration failed\n{result.stderr[-2000:]}")
    return sorted(line.split("/", 1)[1] for line in pathlib.Path(listing).read_text().split()
                  if line.startswith("spb/"))


def netlist_cells(path):
    """Names of the clock_gate cells kept in a flat netlist, at any drive that layout gave them."""
    text = pathlib.Path(path).read_text()
    family = CELL.rsplit("_", 1)[0]
    return sorted(set(re.findall(rf"^\s*{family}_\d+\s+\\(\S+\.u_cell)\s", text, re.M)))


def reference(cell, netlist):
    return f"dut.\\{cell} " if netlist else f"dut.{cell}"


# ----------------------------------------------------------------------------
# Table of the specification
# ----------------------------------------------------------------------------

def read_table(spec):
    """Rows of the gate table: instance patterns and the expected state in each column."""
    text = pathlib.Path(spec).read_text()
    start = text.find(f"\n{SECTION}\n")
    if start < 0:
        sys.exit(f"gate_table: section {SECTION} not in {spec}")
    body = text[start + 1:]
    following = re.search(r"\n\d+\.\d+ [^\n]+\n-+\n", body[len(SECTION) + 1:])
    if following:
        body = body[:len(SECTION) + 1 + following.start()]
    lines = body.splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"\+[-=+]+\+", line)]
    if len(borders) < 3:
        sys.exit(f"gate_table: no grid table in section {SECTION}")
    columns = [match.start() for match in re.finditer(r"\+", lines[borders[0]])]
    rows = []
    for top, bottom in zip(borders, borders[1:]):
        cells = [""] * (len(columns) - 1)
        for line in lines[top + 1:bottom]:
            for index, (left, right) in enumerate(zip(columns, columns[1:])):
                cells[index] += " " + line[left + 1:right].strip()
        rows.append([re.sub(r"\s+", " ", cell).strip() for cell in cells])
    header, rows = rows[0], rows[1:]
    missing = [state for state in STATES if state not in header]
    if missing:
        sys.exit(f"gate_table: columns {missing} missing from the table")
    table = []
    for row in rows:
        patterns = re.findall(r"``([^`]+)``", row[1])
        if not patterns:
            sys.exit(f"gate_table: row '{row[0]}' names no cells")
        table.append({"name": row[0], "patterns": patterns,
                      "states": {state: row[header.index(state)] for state in STATES}})
    return table


def expected_word(entry):
    """open, closed, or None for a state the table leaves to the enable."""
    word = entry.split(",")[0].split()[0].lower() if entry else ""
    if word in ("open", "closed"):
        return word
    return None


def match_rows(table, cells):
    rows_of = {}
    for cell in cells:
        for row in table:
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in row["patterns"]):
                rows_of[cell] = row
                break
    return rows_of


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_bench(args):
    clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open("design.json"))["clocks"]}
    files = args.files or json.load(open("design.json"))["files"]
    tops = [name for name in files if pathlib.Path(name).name == "spb.sv"]
    if not args.netlist and len(tops) != 1:
        sys.exit(f"gate_table: {len(tops)} files named spb.sv among the RTL files")
    design_file = args.netlist or tops[0]
    ports = read_ports(design_file, "spb")
    cells = netlist_cells(args.netlist) if args.netlist else rtl_cells(files,
                                                                  pathlib.Path(args.out).with_suffix(".cells"))
    if not cells:
        sys.exit("gate_table: no clock_gate cells found")

    lines = ["`timescale 1ns/1ps", "module gate_table_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        lines.append(f"  {'wire ' if direction == 'output' else 'logic'} {width or ''} {name};")
    count = len(cells)
    lines += [
        f"  int clk_edges [{count}];",
        f"  int gclk_edges [{count}];",
        f"  int unknown [{count}];",
        "  bit counting = 0;",
        "  bit sfrx_running = 1;",
        "",
        "  spb dut (",
        ",\n".join(f"    .{name}({name})" for name in sorted(ports)),
        "  );",
        "",
        "  // clocks, clk_sfrx stoppable",
    ]
    for clock, period in clocks.items():
        half = period / 2
        if clock == "clk_sfrx":
            lines += ["  initial begin", f"    {clock} = 0;",
                      f"    forever #{half:.4f} {clock} = sfrx_running ? ~{clock} : 1'b0;", "  end"]
        else:
            lines += ["  initial begin", f"    {clock} = 0;", f"    forever #{half:.4f} {clock} = ~{clock};", "  end"]

    lines += ["", "  // edge counters"]
    for index, cell in enumerate(cells):
        path = reference(cell, bool(args.netlist))
        lines += [
            f"  always @(posedge {path}.CLK) if (counting) clk_edges[{index}]++;",
            f"  always @(posedge {path}.GCLK) if (counting) gclk_edges[{index}]++;",
            f"  always @({path}.GCLK) if (counting && $isunknown({path}.GCLK)) unknown[{index}]++;",
        ]

    lines += ["", "  task automatic report(input string state);", f"    for (int i = 0; i < {count}; i++) begin"]
    lines.append("      case (i)")
    for index, cell in enumerate(cells):
        lines.append(f"        {index}: $display(\"EDGES %s | {cell} | %0d %0d %0d\", state, "
                     f"clk_edges[i], gclk_edges[i], unknown[i]);")
    lines += ["      endcase", "      clk_edges[i] = 0;", "      gclk_edges[i] = 0;", "      unknown[i] = 0;",
              "    end", "  endtask", ""]

    lines += ["  task automatic window(input string state, input real from_ns, input real to_ns);",
              "    #(from_ns - $realtime);", "    counting = 1;", "    #(to_ns - from_ns);", "    counting = 0;",
              "    report(state);", "  endtask", ""]

    lines += ["  // sequence of states", "  initial begin"]
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in clocks:
            continue
        lines.append(f"    {name} = {'1' if name in HELD_HIGH else '0'};")
    events = sorted([(start, "window", (state, start, end)) for state, start, end in WINDOWS]
                    + [(time, "step", actions) for time, actions in STEPS.items()],
                    key=lambda event: (event[0], event[1] == "window"))
    for time, kind, payload in events:
        if kind == "step":
            lines.append(f"    #({time} - $realtime);")
            lines += [f"    {action}" for action in payload]
        else:
            state, start, end = payload
            lines.append(f"    window(\"{state}\", {start}, {end});")
    lines += [f"    #({END_NS} - $realtime);", "    $display(\"GATE TABLE DONE %0d cells\", " + f"{count});",
              "    $finish;", "  end", "", "endmodule", ""]
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"gate_table: {count} clock_gate cells of {design_file}, bench {args.out}")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(args):
    table = read_table(args.spec)
    text = pathlib.Path(args.log).read_text()
    if "GATE TABLE DONE" not in text:
        print("GATE TABLE FAIL the simulation did not finish")
        return 1
    if not re.search(r"^STOP ACK 111 ", text, re.M):
        print("GATE TABLE FAIL the stop requests were not all acknowledged")
        return 1
    samples = []
    for state, cell, clk, gclk, unknown in re.findall(
            r"^EDGES (.+?) \| (\S+) \| (\d+) (\d+) (\d+)$", text, re.M):
        samples.append((state, cell, int(clk), int(gclk), int(unknown)))
    cells = sorted({sample[1] for sample in samples})
    rows_of = match_rows(table, cells)
    failures = [f"{cell}: in no row of the table" for cell in cells if cell not in rows_of]
    judged = 0
    for state, cell, clk, gclk, unknown in samples:
        if cell not in rows_of:
            continue
        entry = rows_of[cell]["states"][state]
        word = expected_word(entry)
        if word is None:
            continue
        judged += 1
        if unknown:
            failures.append(f"{state:<10}  {cell}: gated clock unknown {unknown} times")
        elif word == "open" and (clk == 0 or gclk != clk):
            failures.append(f"{state:<10}  {cell}: table open, {gclk} of {clk} edges passed")
        elif word == "closed" and gclk != 0:
            failures.append(f"{state:<10}  {cell}: table closed, {gclk} of {clk} edges passed")
    for line in failures[:40]:
        print(f"FAIL  {line}")
    if len(failures) > 40:
        print(f"FAIL  ... {len(failures) - 40} more")
    windows = len({sample[0] for sample in samples})
    if failures:
        print(f"GATE TABLE FAIL {len(failures)} of {judged} judged samples, {len(cells)} cells")
        return 1
    print(f"GATE TABLE PASS {judged} samples of {len(cells)} cells in {windows} states match the table")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", help="flat netlist; without it the RTL of design.json")
    bench.add_argument("--out", required=True)
    bench.add_argument("--files", nargs="+", help="RTL files other than those of design.json")
    check = commands.add_parser("judge")
    check.add_argument("--log", required=True)
    check.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args()
    if args.command == "bench":
        write_bench(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
