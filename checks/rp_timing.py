#!/usr/bin/env python3
# ============================================================================
# rp_timing.py    return-port beats of sf_rx with random gate delays
# ============================================================================
"""Run the return-port testbench on the synthesized receiver with a drawn delay on every cell."""

import argparse
import concurrent.futures
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

GATE_DELAY = (0.050, 0.250)
FLOP_DELAY = (0.200, 0.350)
KINDS = ["both", "pipe"]
FRAMES = ["good", "crc"]
RUN_TIMEOUT = 600


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


def parse_group(words, position):
    """A group body from the word after its opening brace: (attributes, groups, next position)."""
    attributes = {}
    groups = []
    while position < len(words):
        word = words[position]
        if word == "}":
            return attributes, groups, position + 1
        name = word
        following = words[position + 1]
        if following == ":":
            end = position + 2
            while words[end] != ";":
                end += 1
            attributes[name] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = position + 2
            while words[end] != ")":
                end += 1
            arguments = [word.strip('"') for word in words[position + 2:end] if word != ","]
            position = end + 1
            if position < len(words) and words[position] == "{":
                inner_attributes, inner_groups, position = parse_group(words, position + 1)
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif position < len(words) and words[position] == ";":
                position += 1
            else:
                raise ModelError(f"Liberty: no body or end after {name} ({', '.join(arguments)})")
        else:
            raise ModelError(f"Liberty: cannot read the statement at '{name} {following}'")
    raise ModelError("Liberty: group not closed")


def liberty_cells(path, names):
    """The groups of the named cells, read from their own text only."""
    text = pathlib.Path(path).read_text()
    cells = {}
    for name in sorted(names):
        start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not start:
            raise ModelError(f"Liberty {path}: no cell {name}")
        depth = 1
        position = start.end()
        in_string = False
        while depth:
            character = text[position]
            if character == '"':
                in_string = not in_string
            elif not in_string and character == "{":
                depth += 1
            elif not in_string and character == "}":
                depth -= 1
            position += 1
        words = list(tokens(text[start.end():position]))
        attributes, groups, _ = parse_group(words, 0)
        cells[name] = (attributes, groups)
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]|\S)")


def function_verilog(text, names):
    """A Liberty function as a Verilog expression over the given names, every operator bracketed."""
    items = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        word = peek()
        if word is None:
            raise ModelError(f"function '{text}': ends early")
        if word == "!":
            take()
            result = f"~{primary()}"
        elif word == "(":
            take()
            result = disjunction()
            if take() != ")":
                raise ModelError(f"function '{text}': bracket not closed")
        elif word in ("0", "1"):
            take()
            result = f"1'b{word}"
        elif re.fullmatch(r"[A-Za-z_]\w*", word):
            if word not in names:
                raise ModelError(f"function '{text}': unknown name {word}")
            take()
            result = word
        else:
            raise ModelError(f"function '{text}': cannot read '{word}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if peek() is not None:
        raise ModelError(f"function '{text}': cannot read '{peek()}'")
    return expression


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

STORAGE_KEYS = {
    "ff": {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2"},
    "latch": {"enable", "data_in", "clear", "preset", "clear_preset_var1", "clear_preset_var2"},
}
UNMODELLED_PIN_KEYS = {"three_state", "x_function"}
BOTH_VALUES = {"L": "1'b0", "H": "1'b1"}


def storage_lines(kind, variables, attributes, names):
    state, inverse = variables
    unknown = set(attributes) - STORAGE_KEYS[kind]
    if unknown:
        raise ModelError(f"{kind} group: cannot model {', '.join(sorted(unknown))}")

    def expression(key):
        return function_verilog(attributes[key], names) if key in attributes else None

    clear, preset = expression("clear"), expression("preset")
    both = []
    for key in ("clear_preset_var1", "clear_preset_var2"):
        value = attributes.get(key, "L" if key.endswith("1") else "H")
        if value not in BOTH_VALUES:
            raise ModelError(f"{kind} group: {key} {value} cannot be modelled")
        both.append(BOTH_VALUES[value])

    lines = [f"  reg {state};", f"  wire {inverse};"]
    branches = []
    if clear and preset:
        branches.append(f"if (clear_on && preset_on) {state} <= {both[0]};")
    if clear:
        lines.append(f"  wire clear_on = {clear};")
        branches.append(f"if (clear_on) {state} <= 1'b0;")
    if preset:
        lines.append(f"  wire preset_on = {preset};")
        branches.append(f"if (preset_on) {state} <= 1'b1;")

    if kind == "ff":
        if "clocked_on" not in attributes or "next_state" not in attributes:
            raise ModelError("ff group without clocked_on or next_state")
        lines.append(f"  wire clocked_on = {expression('clocked_on')};")
        events = ["posedge clocked_on"] + ["posedge clear_on"] * bool(clear) + ["posedge preset_on"] * bool(preset)
        branches.append(f"{state} <= {expression('next_state')};")
        lines.append(f"  always @({' or '.join(events)})")
    else:
        if "enable" not in attributes or "data_in" not in attributes:
            raise ModelError("latch group without enable or data_in")
        lines.append(f"  wire enable_on = {expression('enable')};")
        branches.append(f"if (enable_on) {state} <= {expression('data_in')};")
        branches = [branch.replace(" <= ", " = ") for branch in branches]
        lines.append("  always @*")
    lines.append("    " + "\n    else ".join(branches))

    if clear and preset:
        lines.append(f"  assign {inverse} = (clear_on && preset_on) ? {both[1]} : ~{state};")
    else:
        lines.append(f"  assign {inverse} = ~{state};")
    return lines


def cell_model(name, attributes, groups):
    """Verilog of one cell and whether it is a gate, flop or clock gate."""
    pins = {}
    storage = []
    for group, arguments, inner, _ in groups:
        if group == "pin":
            for pin in arguments:
                pins[pin] = inner
        elif group in ("ff", "latch"):
            storage.append((group, arguments, inner))
        elif group == "statetable" and "clock_gating_integrated_cell" in attributes:
            pass
        elif group in ("statetable", "ff_bank", "latch_bank", "bus", "bundle", "test_cell"):
            raise ModelError(f"cell {name}: cannot model its {group} group")

    for pin, inner in pins.items():
        if inner.get("direction") not in ("input", "output", "internal") or UNMODELLED_PIN_KEYS & set(inner):
            raise ModelError(f"cell {name}: cannot model pin {pin}")
    inputs = [pin for pin, inner in pins.items() if inner.get("direction") == "input"]
    outputs = [pin for pin, inner in pins.items() if inner.get("direction") == "output"]
    internal = [pin for pin, inner in pins.items() if inner.get("direction") == "internal"]
    if not outputs:
        raise ModelError(f"cell {name}: no output pin")
    names = set(inputs) | set(internal)
    for _, arguments, _ in storage:
        if len(arguments) != 2:
            raise ModelError(f"cell {name}: storage group with {len(arguments)} variables")
        names |= set(arguments)

    lines = []
    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        # Clock gates get no delay, so that the gated clock edges with its root.
        if gating not in ("latch_posedge_precontrol", "latch_posedge") or len(internal) != 1:
            raise ModelError(f"cell {name}: cannot model clock gating {gating}")
        clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or not enables:
            raise ModelError(f"cell {name}: clock gate pins not found")
        kind = "clock gate"
        header = f"module {name} ({', '.join(inputs + outputs)});"
        lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
        lines += [f"  reg {internal[0]};", "  always @*",
                  f"    if (!{clock[0]}) {internal[0]} = {' | '.join(enables)};"]
        for pin in outputs:
            text = pins[pin].get("function") or pins[pin].get("state_function")
            if not text:
                raise ModelError(f"cell {name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {function_verilog(text, names)};")
    else:
        kind = "flop" if storage else "gate"
        header = f"module {name} #(parameter real DELAY = 0.0) ({', '.join(inputs + outputs)});"
        lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
        for group, arguments, inner in storage:
            lines += storage_lines(group, arguments, inner, names)
        for pin in outputs:
            text = pins[pin].get("function")
            if not text:
                raise ModelError(f"cell {name}: output {pin} has no function")
            lines.append(f"  assign #(DELAY) {pin} = {function_verilog(text, names)};")
    return kind, "\n".join([header] + lines + ["endmodule", ""])


# ----------------------------------------------------------------------------
# Netlist with a delay per instance
# ----------------------------------------------------------------------------

NETLIST_LINE = [
    re.compile(r"\s*$"),
    re.compile(r"\s*/\*.*\*/\s*$"),
    re.compile(r"module \w+\s*\(.*$"),
    re.compile(r"\s+\w+(,\s*\w+)*(,|\);)\s*$"),
    re.compile(r"\s*(input|output|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+\s|\w+)\s*;\s*$"),
    re.compile(r"\s*\.\w+\(.*\),?\s*$"),
    re.compile(r"\s*\);\s*$"),
    re.compile(r"\s*assign\s+.*;\s*$"),
    re.compile(r"endmodule\s*$"),
]
INSTANCE = re.compile(r"(\s*)(\w+)\s+(\\\S+\s|\w[\w$]*)\s*\(\s*$")


def netlist_cells(text):
    return sorted(set(match.group(2) for line in text.splitlines() if (match := INSTANCE.fullmatch(line))))


def netlist_with_delays(text, kinds, seed):
    """The netlist with a drawn delay on every gate and flop instance, the same for the same seed."""
    draw = random.Random(seed)
    lines = []
    counts = {"gate": 0, "flop": 0, "clock gate": 0}
    for number, line in enumerate(text.splitlines(), 1):
        match = INSTANCE.fullmatch(line)
        if match:
            indent, cell, instance = match.groups()
            if cell not in kinds:
                raise ModelError(f"netlist line {number}: no model of {cell}")
            kind = kinds[cell]
            counts[kind] += 1
            if kind != "clock gate":
                low, high = GATE_DELAY if kind == "gate" else FLOP_DELAY
                line = f"{indent}{cell} #(.DELAY({draw.uniform(low, high):.3f})) {instance.strip()} ("
        elif not any(pattern.fullmatch(line) for pattern in NETLIST_LINE):
            raise ModelError(f"netlist line {number}: cannot read '{line.strip()[:80]}'")
        lines.append(line)
    return "\n".join(lines) + "\n", counts


# ----------------------------------------------------------------------------
# Acknowledged sequence in rx_state
# ----------------------------------------------------------------------------

def width_of(declaration, parameters):
    if not declaration:
        return 1
    high, low = declaration.strip("[]").split(":")
    def value(text):
        if not re.fullmatch(r"[\w\s+\-*/()]+", text):
            raise ModelError(f"cannot reckon the bound {text}")
        return eval(text, {"__builtins__": {}}, dict(parameters))

    return value(high) - value(low) + 1


def ack_position(rtl):
    """Lowest bit of ret_ack_seq in rx_state, from the assign of rx_state and the declarations."""
    text = re.sub(r"//.*", "", pathlib.Path(rtl).read_text())
    parameters = {name: int(value) for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", text)}
    fields = re.search(r"assign\s+rx_state\s*=\s*\{([^}]*)\}\s*;", text)
    if not fields or "ret_ack_seq" not in fields.group(1):
        raise ModelError(f"{rtl}: no assign of rx_state with ret_ack_seq")
    names = [name.strip() for name in fields.group(1).split(",")]
    position = 0
    for name in reversed(names):
        declared = re.search(r"\blogic\s*(\[[^\]]+\])?\s*(?:\w+\s*,\s*)*%s\b[^;]*;" % re.escape(name), text)
        if not declared or not re.fullmatch(r"\w+", name):
            raise ModelError(f"{rtl}: field '{name}' of rx_state has no plain declaration")
        if name == "ret_ack_seq":
            return position
        position += width_of(declared.group(1), parameters)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_job(command, log_path):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write(f"{error}\n")
            return -1


def judge_log(log_path, status):
    """Trials, failed trials and failure lines of one run, or the reason it did not run."""
    lines = pathlib.Path(log_path).read_text(errors="replace").splitlines()
    trials = [line for line in lines if line.startswith("TRIAL ")]
    failures = [line for line in lines if line.startswith("FAIL ")]
    planned = [int(line.split()[1]) for line in lines if line.startswith("PLAN ")]
    done = any(line.startswith("DONE") for line in lines)
    if status != 0 or not done or len(planned) != 1 or planned[0] != len(trials) or not trials:
        tail = "\n      ".join(lines[-8:])
        return None, f"exit {status}, {len(trials)} of {planned or '?'} trials, DONE {'seen' if done else 'missing'}\n      {tail}"
    failed = [line for line in trials if line.split()[-1] != "pass"]
    return (len(trials), len(failed), failures), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--rtl", required=True, help="sf_rx source, for the fields of rx_state")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--parts", type=int, default=1, help="runs that share each seed, kind and frame")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args()

    started = time.monotonic()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = pathlib.Path(args.netlist).read_text()
        used = netlist_cells(netlist)
        if not used:
            raise ModelError(f"{args.netlist}: no cell instances")
        kinds = {}
        models = ["`timescale 1ns/1ps", ""]
        for name, (attributes, groups) in liberty_cells(args.lib, used).items():
            kinds[name], text = cell_model(name, attributes, groups)
            models.append(text)
        (out / "cells.v").write_text("\n".join(models))
        netlists = {}
        for seed in args.seeds:
            text, counts = netlist_with_delays(netlist, kinds, seed)
            netlists[seed] = out / f"sf_rx_seed{seed}.v"
            netlists[seed].write_text("`timescale 1ns/1ps\n" + text)
        ack_low = ack_position(args.rtl)
    except (ModelError, OSError) as error:
        sys.exit(f"rp-timing: cannot run: {error}")
    print(f"rp-timing: {len(used)} cell types, {counts['gate']} gates, {counts['flop']} flops and "
          f"{counts['clock gate']} clock gates; ret_ack_seq from rx_state bit {ack_low}")

    jobs = []
    for seed in args.seeds:
        for kind in KINDS:
            for frame in FRAMES:
                for part in range(args.parts):
                    name = f"seed{seed}_{kind}_{frame}_{part}"
                    command = shlex.split(args.simulator) + [str(out / "cells.v"), str(netlists[seed])]
                    command += args.bench + [f"+seed={seed}", f"+kind={kind}", f"+frame={frame}",
                                             f"+part={part}", f"+parts={args.parts}", f"+ack_low={ack_low}"]
                    command += args.plusarg
                    jobs.append((name, command, out / f"{name}.log"))

    trials = failed = 0
    failures = []
    first_failures = []
    broken = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {name: pool.submit(run_job, command, log) for name, command, log in jobs}
        for name, command, log in jobs:
            status = results[name].result()
            counted, reason = judge_log(log, status)
            if counted is None:
                broken.append(f"{name}: {reason}")
                continue
            trials += counted[0]
            failed += counted[1]
            failures += counted[2]
            first_failures += counted[2][:1]

    for line in broken:
        print(f"rp-timing: run did not complete, {line}")

    # the first failure of each run
    for line in first_failures:
        print(line)
    if len(failures) > len(first_failures):
        print(f"... {len(failures) - len(first_failures)} more failure lines in {out}/*.log")
    print(f"rp-timing: {trials} trials run in {len(jobs)} runs, {failed} failed, {len(broken)} runs incomplete, "
          f"{time.monotonic() - started:.0f} s")
    sys.exit(1 if failed or broken or not trials else 0)


if __name__ == "__main__":
    main()
