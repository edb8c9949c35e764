#!/usr/bin/env python3
# ============================================================================
# survivor_proofs.py    miter proofs of the mutant survivors
# ============================================================================
"""Compare a mutated unit with the original, as a miter of two copies.

Both copies share every input. A proof compares every output and every register that both copies
keep, so it is a k-induction over register correspondence from reset. A search compares the outputs
only and looks for a trace on which they differ, from reset or from the state that idle inputs reach
after a given number of cycles. The retry buffer of sf_tx is cut out: its pins are outputs and its
read data is an input. Gated clocks pass through a latch model of the gate cell, and the RTL's own
assertions are removed, as for the mutants of sign-off. Only a proof that sby reports as PASS
passes, and only a search that sby reports as FAIL finds a difference.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

UNITS = {
    "sf_tx": {
        "top": "sf_tx",
        "files": ["rtl/clock_gate.sv", "rtl/crc16.sv", "rtl/enc_8b10b.sv", "rtl/sram_512x32.sv"],
        "unit_file": "rtl/sf_tx.sv",
        "parameters": {"NUM_VC": 6},
        "cut": {"inputs": ["retry_read_data"],
                "outputs": ["write_select_n", "write_address", "write_data", "read_select_n", "read_address"],
                "cells": ["u_retry_buffer.u_macro"],
                "selects": {"write_address": "write_select_n", "write_data": "write_select_n",
                            "read_address": "read_select_n"}},
        "clocks": ["clk"],
        "resets": ["rst_n"],
    },
    "fifo_fct": {
        "top": "async_fifo",
        "files": ["rtl/clock_gate.sv", "rtl/sync_bit.sv"],
        "unit_file": "rtl/async_fifo.sv",
        "submodules": ["rtl/handshake_side.sv", "rtl/side_handshake.sv"],
        "parameters": {"WIDTH": 15, "DEPTH": 8, "REGISTERED": 0},
        "cut": None,
        "clocks": ["wr_clk", "rd_clk"],
        "resets": ["wr_rst_n", "rd_rst_n"],
    },
    "fct_path": {
        "top": "fct_path",
        "files": ["rtl/clock_gate.sv", "rtl/sync_bit.sv", "rtl/scheduler.sv"],
        "unit_file": "checks/formal/fct_path.sv",
        "submodules": ["rtl/async_fifo.sv", "rtl/handshake_side.sv", "rtl/side_handshake.sv"],
        "parameters": {"NUM_VC": 6},
        "cut": None,
        "clocks": ["wr_clk", "clk"],
        "resets": ["wr_rst_n", "rst_n", "link_rst_n"],
    },
}

FRAME_WAITING = "assign gap_limited   = frame_waiting || frame_waiting_q;"

MUTANTS = {
    # survivors, as (unit, text, replacement) or (unit, None, stuck value)
    "frame_waiting_q_0": ("sf_tx", FRAME_WAITING, "assign gap_limited   = frame_waiting || 1'b0;"),
    "near_block_0": ("fifo_fct", None, "0"),
    "near_block_0_path": ("fct_path", None, "0"),
    # controls: a change that the ports can see, and no change at all
    "frame_waiting_q_1": ("sf_tx", FRAME_WAITING, "assign gap_limited   = frame_waiting || 1'b1;"),
    "near_block_1": ("fifo_fct", None, "1"),
    "sf_tx_same": ("sf_tx", None, None),
    "fifo_fct_same": ("fifo_fct", None, None),
}


def rename(text, old, new):
    return re.sub(rf"\bmodule\s+{old}\b", f"module {new}", text, count=1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"survivor_proofs: '{old}' found {text.count(old)} times in {where}")
    return text.replace(old, new)


def near_block_stuck(value):
    """handshake_side with the near_block register's value stuck, for every reader."""
    text = pathlib.Path("rtl/handshake_side.sv").read_text()
    text = rename(text, "handshake_side", "handshake_side_stuck")
    text = replace_once(text, "near_block   <= 1'b1;", "near_block_q <= 1'b1;", "handshake_side")
    text = replace_once(text, "near_block   <= 1'b0;", "near_block_q <= 1'b0;", "handshake_side")
    text = replace_once(text, "  logic clearing;\n",
                        f"  logic clearing;\n  logic near_block_q;\n\n  assign near_block = 1'b{value};\n",
                        "handshake_side")
    return text


def stuck_fifo(value, out):
    """async_fifo with near_block of its reader side stuck, as async_fifo_stuck."""
    pair = pathlib.Path("rtl/side_handshake.sv").read_text()
    pair = rename(pair, "side_handshake", "side_handshake_stuck")
    pair = replace_once(pair, "  handshake_side u_dst_side", "  handshake_side_stuck u_dst_side", "side_handshake")
    fifo = pathlib.Path("rtl/async_fifo.sv").read_text()
    fifo = rename(fifo, "async_fifo", "async_fifo_stuck")
    fifo = replace_once(fifo, "  side_handshake u_handshake", "  side_handshake_stuck u_handshake", "async_fifo")
    (out / "handshake_side_stuck.sv").write_text(near_block_stuck(value))
    (out / "side_handshake_stuck.sv").write_text(pair)
    return fifo, [str(out / "handshake_side_stuck.sv"), str(out / "side_handshake_stuck.sv")]


def write_copies(name, out):
    unit_name, old, new = MUTANTS[name]
    unit = UNITS[unit_name]
    top = unit["top"]
    source = pathlib.Path(unit["unit_file"]).read_text()
    files = list(unit["files"]) + unit.get("submodules", [])
    gold = rename(source, top, f"{top}_gold")
    gate = rename(source, top, f"{top}_gate")
    if unit_name == "sf_tx" and old is not None:
        gate = replace_once(gate, old, new, unit["unit_file"])
    if unit_name in ("fifo_fct", "fct_path") and new is not None:
        fifo, stuck_files = stuck_fifo(new, out)
        files += stuck_files
        if unit_name == "fifo_fct":
            gate = rename(fifo, "async_fifo_stuck", f"{top}_gate")
        else:
            gate = replace_once(gate, "  async_fifo #(", "  async_fifo_stuck #(", unit["unit_file"])
            (out / "async_fifo_stuck.sv").write_text(fifo)
            files.append(str(out / "async_fifo_stuck.sv"))
    (out / "gold.sv").write_text(gold)
    (out / "gate.sv").write_text(gate)
    return unit, files + [str(out / "gold.sv"), str(out / "gate.sv")]


def build_miter(name, out, cells):
    unit, files = write_copies(name, out)
    top = unit["top"]
    parameters = " ".join(f"-G {key}={value}" for key, value in unit["parameters"].items())

    # ROMs that the frontend makes of case tables are state to the solver, free in an induction
    # and different in each copy, so every memory is mapped to logic and registers first.
    steps = [f"read_verilog -formal {cells}",
             f"read_slang {' '.join(files)} --top {top}_gold --top {top}_gate {parameters}",
             "proc", f"flatten {top}_gold {top}_gate", f"memory_collect {top}_gold {top}_gate",
             f"memory_map {top}_gold {top}_gate", f"chformal -remove {top}_gold {top}_gate"]
    if unit["cut"]:
        for module in (f"{top}_gold", f"{top}_gate"):
            wires = " ".join(f"w:{wire}" for wire in unit["cut"]["outputs"])
            steps.append(f"expose {module}/{wires.replace(' ', f' {module}/')}")
            steps.append(f"expose -input {module}/w:{unit['cut']['inputs'][0]}")
            steps.append(f"delete {module}/{unit['cut']['cells'][0]}")
    steps += [f"setundef -undriven -zero {top}_gold {top}_gate", f"opt_clean {top}_gold {top}_gate",
              f"tee -q -o {out}/ports.txt select -list {top}_gold/o:*",
              f"expose -dff -shared {top}_gold {top}_gate",
              f"miter -equiv -flatten -make_outputs {top}_gold {top}_gate miter",
              "hierarchy -top miter", f"write_rtlil {out}/miter.il", f"write_json {out}/miter.json"]
    script = out / "miter.ys"
    script.write_text("\n".join(steps) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "miter.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"survivor_proofs: {name}: miter not built\n{result.stderr[-3000:]}")
    ports = {line.split("/", 1)[1].strip() for line in (out / "ports.txt").read_text().splitlines() if "/" in line}
    if not ports:
        sys.exit(f"survivor_proofs: {name}: no outputs listed")
    return unit, ports


def miter_ports(out):
    ports = json.load(open(out / "miter.json"))["modules"]["miter"]["ports"]
    inputs = {port: len(info["bits"]) for port, info in ports.items() if info["direction"] == "input"}
    pairs = {port[5:]: len(info["bits"]) for port, info in ports.items() if port.startswith("gold_")}
    return inputs, pairs


def net(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def settle(out, unit, cycles):
    """Simulate both copies from reset with idle inputs and keep the state as the initial one."""
    inputs, _ = miter_ports(out)
    clock, reset = unit["clocks"][0], unit["resets"][0]
    connections = []
    for port, width in sorted(inputs.items()):
        value = port if port in (f"in_{clock}", f"in_{reset}") else f"{width}'d0"
        connections.append(f"    .{port}({value})")
    text = (f"module settle_top (input in_{clock}, input in_{reset});\n\n  miter u_miter (\n"
            + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    (out / "settle.v").write_text(text)
    result = subprocess.run(["yosys", "-q", "-l", str(out / "settle.log"), "-p",
                             f"read_rtlil {out}/miter.il; read_verilog {out}/settle.v; hierarchy -top settle_top; "
                             f"sim -clock in_{clock} -resetn in_{reset} -rstlen 2 -n {cycles} -zinit -w -q; "
                             f"delete settle_top; write_rtlil {out}/settled.il"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"survivor_proofs: settle failed\n{result.stderr[-3000:]}")


def write_top(out, unit, ports, search, settled, lockstep, held, offers, tied, synchronous):
    """Top with the comparison, and with both copies in reset at the start unless settled."""
    inputs, pairs = miter_ports(out)
    compared = sorted(name for name in pairs if name in ports or not search)
    lines = ["module proof_top ("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {port}" for port, width in sorted(inputs.items())))
    lines += [");", "", "  wire trigger;"]
    for name, width in sorted(pairs.items()):
        lines.append(f"  wire [{width - 1}:0] {net('gold_' + name)};")
        lines.append(f"  wire [{width - 1}:0] {net('gate_' + name)};")
    lines += ["", "  miter u_miter ("]
    connections = [f"    .{port}({port})" for port in sorted(inputs)] + ["    .trigger(trigger)"]
    for name in sorted(pairs):
        for side in ("gold_", "gate_"):
            connections.append(f"    .{net(side + name)}({net(side + name)})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    if not settled:
        lines += ["  // both copies start in reset, with the same values in their registers", "  always @* begin",
                  "    if ($initstate) begin"]
        lines += [f"      assume (!in_{reset});" for reset in unit["resets"]]
        lines += [f"      assume ({net('gold_' + name)} == {net('gate_' + name)});" for name in sorted(pairs)]
        lines += ["    end", "  end", ""]

    # A free clock can stall for the whole window, so the depth would bound no cycles.
    if len(unit["clocks"]) == 1 or lockstep:
        lines += ["  // every clock toggles in every step"]
        for clock in unit["clocks"]:
            lines += [f"  reg {clock}_last;", f"  always @($global_clock) {clock}_last <= in_{clock};",
                      f"  always @* if (!$initstate) assume (in_{clock} != {clock}_last);", ""]
    # Functional mode only, as in the mutant check. Address and data pins of the cut buffer count only
    # while their port is selected.
    selects = (unit["cut"] or {}).get("selects", {}) if search else {}
    for reset in held:
        lines += [f"  // {reset} is released after the first step", f"  reg {reset}_done;",
                  f"  always @($global_clock) {reset}_done <= 1'b1;",
                  f"  always @* if (!$initstate && {reset}_done) assume (in_{reset});", ""]
    for pair in synchronous:
        name, clock = pair.split(":")
        lines += [f"  // {name} changes only at an edge of {clock}", f"  reg {name}_last;", f"  reg {name}_clock_last;",
                  f"  always @($global_clock) begin", f"    {name}_last <= in_{name};",
                  f"    {name}_clock_last <= in_{clock};", "  end",
                  f"  always @* if (!$initstate && !(in_{clock} && !{name}_clock_last)) assume (in_{name} == {name}_last);",
                  ""]

    # A writer that offers a word to one copy only would lose it there and keep it in the other.
    for offer in offers:
        valid, ready = offer.split(":")
        lines += [f"  always @* assume (!in_{valid} || ({net('gold_' + ready)} && {net('gate_' + ready)}));", ""]
    lines += ["  always @* begin"]
    for name in ["scan_en"] + tied:
        if f"in_{name}" not in inputs:
            sys.exit(f"survivor_proofs: no input {name}")
        lines += [f"    assume (in_{name} == 0);"]
    for name in compared:
        same = f"{net('gold_' + name)} == {net('gate_' + name)}"
        if name in selects:
            same = f"{net('gold_' + selects[name])} || {same}"
        lines.append(f"    assert ({same});")
    lines += ["  end", "", "endmodule", ""]
    (out / "top.v").write_text("\n".join(lines))
    return len(inputs), compared


def write_sby(out, depth, engine, search, settled):
    design = out / ("settled.il" if settled else "miter.il")
    text = f"""[options]
mode {'bmc' if search else 'prove'}
depth {depth}
multiclock on

[engines]
{engine}

[script]
read_rtlil {design.name}
read_verilog -formal top.v
prep -top proof_top

[files]
{design}
{out}/top.v
"""
    (out / "proof.sby").write_text(text)


def read_vcd(path):
    """Values of the top's ports at each solver step, as {name: [value by step]}."""
    names, scope, changes, time = {}, [], [], 0
    for line in open(path):
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var") and scope:
            # hierarchical names of the top come as nested scopes, with brackets as <>
            name = ".".join(scope[1:] + [line.split()[4]]).replace("<", "[").replace(">", "]")
            names.setdefault(line.split()[3], []).append(name)
        elif line.startswith("#"):
            time = int(line[1:])
        elif line.startswith("b") and " " in line:
            value, key = line[1:].split()
            changes.append((time, key, value))
        elif line[:1] in ("0", "1", "x", "z"):
            changes.append((time, line[1:], line[0]))
    steps = max(time for time, _, _ in changes) // 10 + 1
    values = {}
    for time, key, value in sorted(changes, key=lambda change: change[0]):
        for name in names.get(key, []):
            row = values.setdefault(name, [None] * steps)
            for step in range(time // 10 + (time % 10 > 0), steps):
                row[step] = value
    return values, steps


def write_trace(out, vcd, unit, compared):
    """Cycle table of a counterexample: each step with a clock edge, the inputs that the edge took
    (those of the step before it) and the outputs that differ after it."""
    values, steps = read_vcd(vcd)
    inputs = sorted(name for name in values if name.startswith("in_"))
    clocks = [f"in_{clock}" for clock in unit["clocks"]]
    rows = []
    for step in range(steps):
        edges = [clock[3:] for clock in clocks
                 if step > 0 and values[clock][step - 1] == "0" and values[clock][step] == "1"]
        differing = [f"{name} {int(values['gold_' + name][step], 2):x}/{int(values['gate_' + name][step], 2):x}"
                     for name in compared if "gold_" + name in values
                     and values["gold_" + name][step] != values["gate_" + name][step]]
        if not edges and not differing and step > 0:
            continue
        taken = step - 1 if edges else step
        fields = [f"{name[3:]}={int(values[name][taken] or '0', 2):x}" for name in inputs if name not in clocks]
        rows.append(f"step {step:3d}  edge {'+'.join(edges) or '-':8s} {' '.join(fields)}")
        if differing:
            rows.append("          original/changed: " + ", ".join(differing))
    (out / "trace.txt").write_text("\n".join(rows) + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, help="folder of the proof")
    parser.add_argument("--depth", type=int, default=6, help="depth in solver steps")
    parser.add_argument("--search", action="store_true", help="look for an output difference, prove nothing")
    parser.add_argument("--settle", type=int, default=0, help="cycles of idle inputs before the search")
    parser.add_argument("--lockstep", action="store_true", help="every clock toggles in every step")
    parser.add_argument("--hold", action="append", default=[], help="reset released after the first step")
    parser.add_argument("--synchronous", action="append", default=[],
                        help="INPUT:CLOCK, input that changes only at an edge of the clock")
    parser.add_argument("--tie", action="append", default=[], help="input held at 0 in the search")
    parser.add_argument("--offer", action="append", default=[],
                        help="VALID:READY, valid only while both copies are ready")
    parser.add_argument("--outputs", help="outputs that the search compares, comma separated (default all)")
    parser.add_argument("--engine", help="sby engine (default smtbmc yices, abc bmc3 for a search)")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--cells", default="checks/formal/cells.v")
    args = parser.parse_args()

    engine = args.engine or ("abc bmc3" if args.search else "smtbmc yices")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in ("trace.txt", "settled.il"):
        (out / old).unlink(missing_ok=True)
    unit, ports = build_miter(args.mutant, out, args.cells)
    if args.outputs:
        chosen = set(args.outputs.split(","))
        if not chosen <= ports:
            sys.exit(f"survivor_proofs: not outputs of {unit['top']}: {' '.join(sorted(chosen - ports))}")
        ports = chosen
    if args.settle:
        settle(out, unit, args.settle)
    inputs, compared = write_top(out, unit, ports, args.search, args.settle > 0, args.lockstep, args.hold,
                                args.offer, args.tie, args.synchronous)
    write_sby(out, args.depth, engine, args.search, args.settle > 0)
    try:
        result = subprocess.run(["sby", "-f", "-d", str(out / "sby"), str(out / "proof.sby")],
                                capture_output=True, text=True, timeout=args.timeout)
        log = result.stdout
    except subprocess.TimeoutExpired:
        log = f"timeout after {args.timeout} s"
    (out / "sby.log").write_text(log)
    status = re.findall(r"DONE \((\w+), rc=", log)
    verdict = status[-1] if status else "ERROR"
    for line in log.splitlines():
        if re.search(r"Assert failed|failed assertion|Reached TIMEOUT|summary: (engine|Elapsed)|DONE", line):
            print(f"  {line.split('] ', 1)[-1]}")
    traces = sorted((out / "sby").glob("engine_*/trace*.vcd"))
    if traces:
        rows = write_trace(out, traces[0], unit, compared)
        print(f"  trace {out / 'trace.txt'}, last rows:")
        print("\n".join(f"    {row}" for row in rows[-4:]))
    what = "outputs" if args.search else "outputs and registers"
    start = f"after {args.settle} idle cycles" if args.settle else "from reset"
    if args.search:
        found = {"FAIL": "DIFFERENCE", "PASS": "NONE"}.get(verdict, "ERROR")
        print(f"SEARCH {found} {args.mutant}: {verdict}, depth {args.depth} {start}, "
              f"{inputs} shared inputs, {len(compared)} {what} compared")
        return 0 if found == "DIFFERENCE" else 1
    proved = {"PASS": "PASS", "FAIL": "FAIL", "UNKNOWN": "FAIL"}.get(verdict, "ERROR")
    print(f"PROOF {proved} {args.mutant}: {verdict}, depth {args.depth}, "
          f"{inputs} shared inputs, {len(compared)} {what} compared")
    return 0 if proved == "PASS" else 1

if __name__ == "__main__":
    sys.exit(main())
