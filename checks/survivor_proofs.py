#!/usr/bin/env python3
# ============================================================================
# survivor_proofs.py    miter proofs of the mutant survivors
# ============================================================================
"""Prove a mutated unit equal to the original from reset, as a miter of two copies.

Both copies share every input, and every register that both keep is compared as well as every
output, so the proof is a k-induction over register correspondence. The retry buffer of sf_tx is
cut out: its pins are compared and its read data is one input of both copies. Clocks, resets and
inputs are free, the copies start with their resets asserted and equal registers, and gated clocks
pass through a latch model of the gate cell. The RTL's own assertions are removed, as for the
mutants of sign-off, and undefined values are 0 in both copies. Only a proof that sby reports as PASS passes.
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
                "cells": ["u_retry_buffer.u_macro"]},
        "clocks": ["clk"],
        "resets": ["rst_n"],
    },
    "fifo_fct": {
        "top": "async_fifo",
        "files": ["rtl/clock_gate.sv", "rtl/sync_bit.sv"],
        "unit_file": "rtl/async_fifo.sv",
        "helpers": ["rtl/handshake_side.sv", "rtl/side_handshake.sv"],
        "parameters": {"WIDTH": 15, "DEPTH": 8, "REGISTERED": 0},
        "cut": None,
        "clocks": ["wr_clk", "rd_clk"],
        "resets": ["wr_rst_n", "rd_rst_n"],
    },
}

FRAME_WAITING = "assign gap_limited   = frame_waiting || frame_waiting_q;"

MUTANTS = {
    # survivors, as (unit, text, replacement) or (unit, None, stuck value)
    "frame_waiting_q_0": ("sf_tx", FRAME_WAITING, "assign gap_limited   = frame_waiting || 1'b0;"),
    "near_block_0": ("fifo_fct", None, "0"),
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


def write_copies(name, out):
    unit_name, old, new = MUTANTS[name]
    unit = UNITS[unit_name]
    top = unit["top"]
    source = pathlib.Path(unit["unit_file"]).read_text()
    files = list(unit["files"])
    gold = rename(source, top, f"{top}_gold")
    gate = rename(source, top, f"{top}_gate")
    if unit_name == "sf_tx" and old is not None:
        gate = replace_once(gate, old, new, unit["unit_file"])
    if unit_name == "fifo_fct":
        files += unit["helpers"]
        if new is not None:
            stuck = near_block_stuck(new)
            pair = pathlib.Path("rtl/side_handshake.sv").read_text()
            pair = rename(pair, "side_handshake", "side_handshake_stuck")
            pair = replace_once(pair, "  handshake_side u_dst_side", "  handshake_side_stuck u_dst_side",
                                "side_handshake")
            gate = replace_once(gate, "  side_handshake u_handshake", "  side_handshake_stuck u_handshake",
                                "async_fifo")
            (out / "handshake_side_stuck.sv").write_text(stuck)
            (out / "side_handshake_stuck.sv").write_text(pair)
            files += [str(out / "handshake_side_stuck.sv"), str(out / "side_handshake_stuck.sv")]
    (out / "gold.sv").write_text(gold)
    (out / "gate.sv").write_text(gate)
    return unit, files + [str(out / "gold.sv"), str(out / "gate.sv")]


def build_miter(name, out, cells):
    unit, files = write_copies(name, out)
    top = unit["top"]
    parameters = " ".join(f"-G {key}={value}" for key, value in unit["parameters"].items())
    steps = [f"read_verilog -formal {cells}",
             f"read_slang {' '.join(files)} --top {top}_gold --top {top}_gate {parameters}",
             "proc", f"flatten {top}_gold {top}_gate", f"chformal -remove {top}_gold {top}_gate"]
    if unit["cut"]:
        for module in (f"{top}_gold", f"{top}_gate"):
            wires = " ".join(f"w:{wire}" for wire in unit["cut"]["outputs"])
            steps.append(f"expose {module}/{wires.replace(' ', f' {module}/')}")
            steps.append(f"expose -input {module}/w:{unit['cut']['inputs'][0]}")
            steps.append(f"delete {module}/{unit['cut']['cells'][0]}")
    steps += [f"setundef -undriven -zero {top}_gold {top}_gate", f"opt_clean {top}_gold {top}_gate",
              f"expose -dff -shared {top}_gold {top}_gate",
              f"miter -equiv -flatten -make_assert -make_outputs {top}_gold {top}_gate miter",
              "hierarchy -top miter", f"write_rtlil {out}/miter.il", f"write_json {out}/miter.json"]
    script = out / "miter.ys"
    script.write_text("\n".join(steps) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "miter.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"survivor_proofs: {name}: miter not built\n{result.stderr[-3000:]}")
    return unit


def write_top(out, unit):
    """Top with the copies in reset and their registers equal at the start."""
    ports = json.load(open(out / "miter.json"))["modules"]["miter"]["ports"]
    inputs = {port: len(info["bits"]) for port, info in ports.items() if info["direction"] == "input"}
    pairs = {port[5:]: len(info["bits"]) for port, info in ports.items() if port.startswith("gold_")}

    def net(name):
        return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name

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
    lines += ["  );", "", "  // both copies start in reset, with the same values in their registers", "  always @* begin",
              "    if ($initstate) begin"]
    for reset in unit["resets"]:
        lines.append(f"      assume (!in_{reset});")
    for name in sorted(pairs):
        lines.append(f"      assume ({net('gold_' + name)} == {net('gate_' + name)});")
    lines += ["    end", "  end", "", "endmodule", ""]
    (out / "top.v").write_text("\n".join(lines))
    return len(inputs), len(pairs)


def write_sby(out, depth, engine):
    text = f"""[options]
mode prove
depth {depth}
multiclock on

[engines]
{engine}

[script]
read_rtlil miter.il
read_verilog -formal top.v
prep -top proof_top

[files]
{out}/miter.il
{out}/top.v
"""
    (out / "proof.sby").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, help="folder of the proof")
    parser.add_argument("--depth", type=int, default=6, help="induction depth in steps (two a clock cycle)")
    parser.add_argument("--engine", default="smtbmc yices")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--cells", default="checks/formal/cells.v")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    unit = build_miter(args.mutant, out, args.cells)
    inputs, pairs = write_top(out, unit)
    write_sby(out, args.depth, args.engine)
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
    print(f"PROOF {'PASS' if verdict == 'PASS' else 'FAIL'} {args.mutant}: {verdict}, depth {args.depth}, "
          f"{inputs} shared inputs, {pairs} outputs and registers compared")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
