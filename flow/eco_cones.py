#!/usr/bin/env python3
# ============================================================================
# eco_cones.py    functional patch from a new netlist
# ============================================================================
"""Find the registers, clock-gate enables, macro inputs and outputs whose logic differs between
the routed netlist and a netlist synthesized from changed RTL, and write the edit that brings the
new logic into the routed database.

Register outputs, macro outputs and input ports are named alike in both netlists and are the
leaves. Both netlists are simulated on the same random words at the leaves, and every endpoint
whose words agree is proved equal by Yosys's equiv passes; each one left unproven gives a
counterexample, which joins the words. The changed endpoints are then put right, first by moving
the pins through which one routed net feeds them to a new net of a few cells, and otherwise by a
copy of the new cone. A net of the routed netlist stands in for a new one only where the two are
proved equal. Gates that drive nothing after the edit are removed. With --check the edited
netlist is compared with the new one, and any endpoint that differs fails the run.
"""

import argparse
import collections
import hashlib
import json
import os
import random
import re
import subprocess
import sys

WIDTH = 1024
GUIDED = {}         # leaf key -> (mask, value) of bits set from counterexamples
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty: pin directions and functions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False, "widths": {}}
            if re.search(r'\b(ff|latch|ff_bank|statetable)\s*\(', body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                name = pin.group(2)
                if pin.group(1) == "bus":
                    width = re.search(r'bus_type\s*:\s*"?(\w+)', pin_body)
                    cell["widths"][name] = width.group(1) if width else None
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell["outputs"][name] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["inputs"].append(name)
            cells[match.group(1)] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty block")


# A Liberty function as Python on words: ! and ' invert, & and * and space AND, | and + OR, ^ XOR.
def compile_function(function, pins):
    return eval(f"lambda v, M: {translate(function, pins, PYTHON)}")


PYTHON = {"not": "(~{} & M)", "zero": "0", "one": "M", "pin": "v[{}]"}
VERILOG = {"not": "(~{})", "zero": "1'b0", "one": "1'b1", "pin": "{}"}


def translate(function, pins, form, names=None):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'&*|+^()01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = form["not"].format(parse_unary())
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = form["not"].format(value)
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {function}")
            return value
        if token == "0":
            return form["zero"]
        if token == "1":
            return form["one"]
        if token not in pins:
            raise ValueError(f"pin {token} of {function} is no input")
        index = pins.index(token)
        return form["pin"].format(names[index] if names else index)

    return parse_or()


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|[(){}.,;\[\]:]|\d+")


class Netlist:
    def __init__(self, path, library):
        self.instances = {}          # name -> (cell, {pin: [net bits]})
        self.inputs, self.outputs = [], []
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            tokens = [odb_name(token) for token in TOKEN.findall(statement)]
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output"):
                self.declare(tokens, self.inputs if head == "input" else self.outputs)
            elif head in ("module", "wire", "endmodule", "assign", "supply0", "supply1"):
                if head == "assign":
                    raise ValueError(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
                if head == "endmodule" and len(tokens) > 1:
                    self.instance(tokens[1:], library)
            else:
                self.instance(tokens, library)

    def declare(self, tokens, ports):
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            for name in tokens[6:]:
                if name != ",":
                    ports += [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
        else:
            ports += [name for name in tokens[1:] if name != ","]

    def instance(self, tokens, library):
        cell, name = tokens[0], tokens[1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                index += 3
                bits = []
                depth = 0
                while True:
                    token = tokens[index]
                    if token in ("{",):
                        depth += 1
                    elif token == "}":
                        depth -= 1
                    elif token == ")" and depth == 0:
                        break
                    elif token != ",":
                        bits.append(constant(token))
                    index += 1
                pins[pin] = bits
            index += 1
        self.instances[name] = (cell, pins)


# An escaped Verilog name keeps its brackets escaped, as the database and DEF name it.
def odb_name(token):
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


def constant(token):
    if re.fullmatch(r"\d+'b[01]", token):
        return "1'b" + token[-1]
    if "'" in token:
        raise ValueError(f"constant {token} is not handled")
    return token


class Graph:
    """Drivers, loads and values of one netlist."""

    def __init__(self, netlist, library, rng_seed):
        self.netlist, self.library = netlist, library
        self.driver = {}                          # net -> (instance, pin) or ("port", name)
        self.loads = collections.defaultdict(list)
        self.leaf_nets = {}                       # net -> leaf key
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (cell, pins) in netlist.instances.items():
            info = library.get(cell)
            for pin, bits in pins.items():
                for bit, net in enumerate_bits(pin, bits):
                    if net in ("", None):
                        continue
                    if is_output(info, pin):
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.support = {}
        self.evaluate(rng_seed)

    def cell_of(self, name):
        return self.netlist.instances[name][0]

    def combinational(self, name):
        info = self.library.get(self.cell_of(name))
        return info is not None and not info["sequential"] and all(info["outputs"].values()) and info["outputs"]

    def evaluate(self, rng_seed):
        order, state = [], {}
        instances = self.netlist.instances

        def visit(name):
            stack = [(name, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current) == 2:
                    continue
                if state.get(current) == 1:
                    continue
                state[current] = 1
                stack.append((current, True))
                cell, pins = instances[current]
                for pin in self.library[cell]["inputs"]:
                    for net in pins.get(pin, []):
                        source = self.driver.get(net)
                        if source and source[0] != "port" and self.combinational(source[0]):
                            if state.get(source[0]) == 1:
                                raise ValueError(f"combinational loop through {source[0]}")
                            if state.get(source[0]) != 2:
                                stack.append((source[0], False))

        for name in instances:
            if self.combinational(name) and state.get(name) != 2:
                visit(name)

        for net, source in self.driver.items():
            if source[0] == "port" or not self.combinational(source[0]):
                key = source[1] if source[0] == "port" else source[0] + "/" + source[1]
                self.leaf_nets[net] = key
                self.value[net] = leaf_word(key, rng_seed)
                self.support[net] = frozenset([key])

        self.order = order
        self.rank = {name: index for index, name in enumerate(order)}
        for name in order:
            cell, pins = instances[name]
            info = self.library[cell]
            inputs = [self.value.get(pins[pin][0], None) if pin in pins else None for pin in info["inputs"]]
            for pin, function in info["outputs"].items():
                if pin not in pins or not pins[pin]:
                    continue
                net = pins[pin][0]
                if any(value is None for value in inputs):
                    raise ValueError(f"{name} ({cell}) has an undriven input")
                self.value[net] = info["compiled"][pin](inputs, MASK)

    def cone_support(self, net):
        if net in self.support:
            return self.support[net]
        stack, result = [net], None
        while stack:
            current = stack[-1]
            if current in self.support:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.support[current] = frozenset()
                stack.pop()
                continue
            cell, pins = self.netlist.instances[source[0]]
            inputs = [pins[pin][0] for pin in self.library[cell]["inputs"] if pin in pins]
            missing = [each for each in inputs if each not in self.support]
            if missing:
                stack += missing
                continue
            self.support[current] = frozenset().union(*[self.support[each] for each in inputs])
            stack.pop()
        return self.support[net]


def enumerate_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(bits)]


# Macros have no Liberty here: their read data pins are their outputs.
def is_output(info, pin):
    base = pin.split("[")[0]
    if info is None:
        return base.startswith("dout")
    return base in info["outputs"]


def leaf_word(key, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    generator = random.Random(digest)
    # Three quarters of the bits drawn at one half, the rest at one quarter and three quarters,
    # so that wide AND and OR terms also see both values.
    half = generator.getrandbits(WIDTH // 2)
    low = generator.getrandbits(WIDTH // 4) & generator.getrandbits(WIDTH // 4)
    high = generator.getrandbits(WIDTH // 4) | generator.getrandbits(WIDTH // 4)
    word = half | (low << (WIDTH // 2)) | (high << (3 * WIDTH // 4))
    mask, value = GUIDED.get(key, (0, 0))
    return (word & ~mask) | value


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

CLOCK_PINS = {"CLK", "GATE_N", "CLK_N"}
SCAN_PINS = {"SCD", "SCE"}


def clock_source(graph, net):
    """The clock gate or port that a register's clock net comes from, through buffers and inverters."""
    seen = 0
    while True:
        source = graph.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return ("port", source[1])
        cell, pins = graph.netlist.instances[source[0]]
        info = graph.library[cell]
        if info["sequential"]:
            return ("gate", source[0])
        if len(info["inputs"]) != 1:
            return ("logic", source[0])
        net = pins[info["inputs"][0]][0]
        seen += 1
        if seen > 64:
            return None


def registers(graph):
    result = {}
    for name, (cell, pins) in graph.netlist.instances.items():
        info = graph.library.get(cell)
        if info and info["sequential"] and "GCLK" not in info["outputs"]:
            result[name] = (cell, pins)
    return result


def endpoints(new, old):
    """Pins of the routed netlist with the new netlist's net that should drive them."""
    pairs, problems = [], []
    new_registers, old_registers = registers(new), registers(old)
    for name, (cell, pins) in new_registers.items():
        if name not in old_registers:
            problems.append(f"register {name} is new")
            continue
        old_cell, old_pins = old_registers[name]
        for pin, bits in pins.items():
            if pin in CLOCK_PINS or is_output(new.library[cell], pin):
                continue
            if pin not in old_pins:
                problems.append(f"register {name} has no pin {pin} in the routed netlist")
                continue
            pairs.append(((name, pin), bits[0]))

    # Lockup latches and spare flops are the layout's own and have no register in synthesis.
    for name in old_registers:
        if name not in new_registers and not name.startswith(("scan_lockup", "spare_")):
            problems.append(f"register {name} is gone")

    # Clock gates, paired through the registers that they clock
    gates = {}
    for name, (cell, pins) in new_registers.items():
        if name not in old_registers:
            continue
        new_source = clock_source(new, pins["CLK"][0]) if "CLK" in pins else None
        old_pins = old_registers[name][1]
        old_source = clock_source(old, old_pins["CLK"][0]) if "CLK" in old_pins else None
        new_kind = new_source[0] if new_source else None
        old_kind = old_source[0] if old_source else None
        if (new_kind == "gate") != (old_kind == "gate"):
            problems.append(f"register {name} is clocked by {new_source} in the new netlist and {old_source} in the routed one")
            continue
        if new_kind == "gate":
            gates.setdefault(old_source[1], set()).add(new_source[1])
    for old_gate, new_gates in gates.items():
        if len(new_gates) != 1:
            problems.append(f"clock gate {old_gate} clocks registers of {len(new_gates)} new gates")
            continue
        new_gate = next(iter(new_gates))
        pairs.append(((old_gate, "GATE"), new.netlist.instances[new_gate][1]["GATE"][0]))

    # Macro inputs and output ports
    for name, (cell, pins) in new.netlist.instances.items():
        if cell in new.library:
            continue
        old_pins = old.netlist.instances[name][1]
        for pin, bits in pins.items():
            if pin.startswith("clk") or pin.startswith("dout"):
                continue
            for (bit_pin, net), (_, old_net) in zip(enumerate_bits(pin, bits), enumerate_bits(pin, old_pins[pin])):
                pairs.append(((name, bit_pin), net))
    for port in new.netlist.outputs:
        pairs.append((("port", port), port))
    return pairs, problems


# ----------------------------------------------------------------------------
# Proof of the endpoints that the words find equal
# ----------------------------------------------------------------------------

# Random words rarely reach a deep control condition, so equal words prove nothing. The cones of
# both netlists are written as combinational modules over the same leaves, and Yosys's equiv
# passes prove each endpoint pair by SAT. An unproven pair counts as changed.
def write_cones(graph, outputs, leaf_ids, module, path, wire_prefix, inputs, invert=False):
    names = {"1'b0": "1'b0", "1'b1": "1'b1"}
    lines, seen, stack = [], set(), [net for _, net in outputs]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net in graph.leaf_nets:
            names[net] = f"l{leaf_ids[graph.leaf_nets[net]]}"
            continue
        source = graph.driver.get(net)
        if source is None:
            raise ValueError(f"{module}: net {net} has no driver")
        names[net] = f"{wire_prefix}{len(names)}"
        cell, pins = graph.netlist.instances[source[0]]
        stack += [pins[pin][0] for pin in graph.library[cell]["inputs"] if pin in pins]
    for net in seen:
        if net in graph.leaf_nets:
            continue
        source = graph.driver[net]
        cell, pins = graph.netlist.instances[source[0]]
        info = graph.library[cell]
        operands = [names[pins[pin][0]] if pin in pins else "1'b0" for pin in info["inputs"]]
        lines.append(f"  assign {names[net]} = {translate(info['outputs'][source[1]], info['inputs'], VERILOG, operands)};")
    with open(path, "w") as handle:
        ports = [f"input l{index}" for index in sorted(inputs)] + [f"output {name}" for name, _ in outputs]
        handle.write(f"module {module}(\n  " + ",\n  ".join(ports) + ");\n")
        wires = sorted(name for name in names.values() if name.startswith(wire_prefix))
        for start in range(0, len(wires), 20):
            handle.write("  wire " + ", ".join(wires[start:start + 20]) + ";\n")
        handle.write("\n".join(lines) + "\n")
        for name, net in outputs:
            handle.write(f"  assign {name} = {'~' if invert else ''}{names[net]};\n")
        handle.write("endmodule\n")


def run_equiv(old, new, pairs, leaf_ids, inputs, stem, invert=False):
    """Indices of the pairs that Yosys's equiv passes leave unproven."""
    write_cones(old, [(f"e{index}", net) for index, (net, _) in enumerate(pairs)], leaf_ids, "gold",
                f"{stem}_routed.v", "routed_", inputs)
    write_cones(new, [(f"e{index}", net) for index, (_, net) in enumerate(pairs)], leaf_ids, "gate",
                f"{stem}_new.v", "new_", inputs, invert)
    script = (f"read_verilog {stem}_routed.v {stem}_new.v; equiv_make gold gate equiv; "
              "hierarchy -top equiv; equiv_simple; equiv_status")
    result = subprocess.run(["yosys", "-q", "-l", f"{stem}.log", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_cones: the proof did not run, see {stem}.log")
    log = open(f"{stem}.log").read()
    total = re.search(r"Found (\d+) \$equiv cells in equiv", log)
    if not total or int(total.group(1)) < len(pairs):
        sys.exit(f"eco_cones: the proof in {stem}.log compared {total.group(1) if total else 'no'} cells for {len(pairs)} endpoints")
    unproven = re.findall(r"Unproven \$equiv \S+ (\S+) \S+", log)
    odd = [name for name in unproven if not re.fullmatch(r"\\e\d+_gold", name)]
    if odd:
        sys.exit(f"eco_cones: {stem}.log leaves {len(odd)} cells that are no endpoint unproven, such as {odd[0]}")
    return sorted(int(name[2:-5]) for name in unproven)


# Every endpoint at once first; what that leaves unproven is tried again alone over its own
# leaves, where the solver's problem is small.
def leaf_numbers(old, new):
    leaf_ids = {}
    for graph in (old, new):
        for key in graph.leaf_nets.values():
            leaf_ids.setdefault(key, len(leaf_ids))
    return leaf_ids


def prove(old, new, pairs, folder):
    leaf_ids = leaf_numbers(old, new)
    unproven = run_equiv(old, new, pairs, leaf_ids, set(leaf_ids.values()), f"{folder}/prove_all")
    remaining = {}
    keys = {number: key for key, number in leaf_ids.items()}
    for index in unproven:
        old_net, new_net = pairs[index]
        inputs = {leaf_ids[key] for key in old.cone_support(old_net) | new.cone_support(new_net)}
        if run_equiv(old, new, [pairs[index]], leaf_ids, inputs, f"{folder}/prove_one"):
            example = counterexample(f"{folder}/prove_one")
            if example is None:
                continue
            remaining[index] = {keys[number]: bit for number, bit in example.items()}
    print(f"eco_cones: {len(pairs)} endpoints with equal words, {len(unproven)} left by the first proof, "
          f"{len(remaining)} of them shown different by a counterexample")
    return remaining


# The leaf values under which the two cones of the last single proof differ, or None where the
# solver shows them equal after all.
def counterexample(stem):
    script = (f"read_verilog {stem}_routed.v {stem}_new.v; miter -equiv -flatten -make_outputs gold gate miter; "
              "hierarchy -top miter; sat -prove trigger 0 -show-inputs miter")
    result = subprocess.run(["yosys", "-q", "-l", f"{stem}_sat.log", "-p", script], capture_output=True, text=True)
    log = open(f"{stem}_sat.log").read()
    if "SUCCESS!" in log and "model found" not in log:
        return None
    if "model found: FAIL!" not in log:
        sys.exit(f"eco_cones: no counterexample and no proof in {stem}_sat.log")
    example = {}
    for number, bits in re.findall(r"\\in_l(\d+)\s+\S+\s+\S+\s+([01])\s*$", log, flags=re.M):
        example[int(number)] = int(bits)
    return example


# Each counterexample becomes one column of the words, and a few columns near it, each with a
# tenth of its leaves drawn again, show what a substitution breaks close by.
def guide(examples, seed):
    generator = random.Random(f"{seed}:guide")
    column = WIDTH // 2
    for example in examples:
        for variant in range(8):
            if column >= WIDTH:
                return
            for key, bit in example.items():
                if variant and generator.random() < 0.1:
                    bit = generator.getrandbits(1)
                mask, value = GUIDED.get(key, (0, 0))
                GUIDED[key] = (mask | (1 << column), value | (bit << column))
            column += 1


# ----------------------------------------------------------------------------
# Rectification: a few pins of the routed netlist moved to a new net
# ----------------------------------------------------------------------------

# A fix in the RTL usually changes one term, but synthesis maps the changed cones anew, so
# copying them costs far more cells than the fix. Before any copy, single substitutions are
# tried: the pins by which one net of the routed netlist feeds the wrong endpoints are moved to
# a net of the new netlist that a few new cells make. A substitution is kept when it puts the
# most wrong endpoints right in simulation and turns no right one wrong; the edited netlist is
# proved equal to the new one afterwards.
MAX_NEW_CELLS = 3


def cone_nets(graph, nets):
    seen, stack = set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        source = graph.driver.get(net)
        if source and source[0] != "port" and graph.combinational(source[0]):
            cell, pins = graph.netlist.instances[source[0]]
            stack += [pins[pin][0] for pin in graph.library[cell]["inputs"] if pin in pins]
    return seen


def rectify(old, new, compared, changed, patch):
    values = dict(old.value)
    known = set(values.values())
    endpoint_of = collections.defaultdict(list)
    for index, (instance, pin, old_net, new_net) in enumerate(compared):
        endpoint_of[old_net].append(index)
    wrong = {index for index, entry in enumerate(compared) if entry in changed}

    # New nets that no routed net carries, made of at most a few such gates
    novel = {}
    for name in new.order:
        cell, pins = new.netlist.instances[name]
        info = new.library[cell]
        for pin in info["outputs"]:
            if pin not in pins:
                continue
            net = pins[pin][0]
            if new.value[net] in known:
                novel[net] = frozenset()
                continue
            inputs = [pins[each][0] for each in info["inputs"] if each in pins]
            parts = [novel.get(each, frozenset()) for each in inputs]
            if any(part is None for part in parts):
                novel[net] = None
                continue
            union = frozenset([net]).union(*parts)
            novel[net] = union if len(union) <= MAX_NEW_CELLS else None
    for net in new.leaf_nets:
        novel[net] = frozenset()
    wrong_new = cone_nets(new, [compared[index][3] for index in wrong])
    offers = {}
    for net in wrong_new:
        cost = novel.get(net)
        if cost is None or not cost:
            continue
        value = new.value[net]
        if value not in offers or len(cost) < len(offers[value][1]):
            offers[value] = (net, cost)
    print(f"eco_cones: {len(offers)} new nets of at most {MAX_NEW_CELLS} new cells offered for rectification")

    substitutions = []
    while wrong and offers:
        best = None
        bad_cone = cone_nets(old, [compared[index][2] for index in wrong])
        mask = {}
        for index in wrong:
            miss = values[compared[index][2]] ^ new.value[compared[index][3]]
            for net in cone_nets(old, [compared[index][2]]):
                mask[net] = mask.get(net, 0) | miss
        for net in bad_cone:
            pins = [(name, pin) for name, pin in old.loads.get(net, [])
                    if old.combinational(name) and any(output in bad_cone for output in outputs_of(old, name))]
            if not pins:
                continue
            gates = None
            for value, (offer, cost) in offers.items():
                if not ((value ^ values[net]) & mask.get(net, 0)):
                    continue
                if gates is None:
                    gates = forward_gates(old, [name for name, _ in pins])
                result = try_substitution(old, values, gates, pins, value, compared, endpoint_of, new, wrong)
                if result is None:
                    continue
                fixed = result
                score = (len(fixed), -len(cost))
                if fixed and (best is None or score > best[0]):
                    best = (score, net, pins, offer, value, fixed)
        if best is None:
            break
        _, net, pins, offer, value, fixed = best
        patch.forget(apply_substitution(old, values, pins, value))
        target = patch.build(offer)
        for name, pin in pins:
            patch.rewired.append((name, pin, net, target))
        substitutions.append((net, pins, offer, len(fixed)))
        wrong -= fixed
        print(f"eco_cones: {len(pins)} pins of {net} moved to a net like {offer}, {len(fixed)} endpoints right, "
              f"{len(wrong)} still wrong")
    return substitutions, [compared[index] for index in sorted(wrong)]


def outputs_of(graph, name):
    cell, pins = graph.netlist.instances[name]
    return [pins[pin][0] for pin in graph.library[cell]["outputs"] if pin in pins]


def forward_gates(graph, start):
    seen, stack = set(), list(start)
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for net in outputs_of(graph, name):
            for load, _ in graph.loads.get(net, []):
                if graph.combinational(load) and load not in seen:
                    stack.append(load)
    return sorted(seen, key=graph.rank.__getitem__)


def evaluate_gates(graph, values, gates, pins, value):
    moved = set(pins)
    result = {}
    for name in gates:
        cell, connections = graph.netlist.instances[name]
        info = graph.library[cell]
        inputs = []
        for pin in info["inputs"]:
            source = connections[pin][0]
            if (name, pin) in moved:
                inputs.append(value)
            else:
                inputs.append(result.get(source, values.get(source)))
        for pin, function in info["outputs"].items():
            if pin in connections:
                result[connections[pin][0]] = info["compiled"][pin](inputs, MASK)
    return result


def try_substitution(old, values, gates, pins, value, compared, endpoint_of, new, wrong):
    result = evaluate_gates(old, values, gates, pins, value)
    fixed = set()
    for changed_net, changed_value in result.items():
        if changed_value == values.get(changed_net):
            continue
        for index in endpoint_of.get(changed_net, []):
            right = changed_value == new.value[compared[index][3]]
            if index in wrong and right:
                fixed.add(index)
            elif index not in wrong and not right:
                return None
    # Endpoints that read the moved pins directly are the gates' own outputs above.
    return fixed


def apply_substitution(old, values, pins, value):
    gates = forward_gates(old, [name for name, _ in pins])
    result = evaluate_gates(old, values, gates, pins, value)
    moved = {net for net, new_value in result.items() if new_value != values.get(net)}
    values.update(result)
    return moved


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, new, old, locations, folder, prefix):
        self.new, self.old, self.locations, self.folder, self.prefix = new, old, locations, folder, prefix
        self.leaf_ids = leaf_numbers(old, new)
        self.proofs = {}
        self.by_value = collections.defaultdict(list)
        for net, value in old.value.items():
            if net.startswith("1'b"):
                continue
            self.by_value[value].append(net)
        self.made = {}
        self.cells = []        # (name, cell, {pin: net}, output net)
        self.nets = []
        self.rewired = []      # (instance, pin, old net, new net)
        self.count = 0

    # Nets whose function a substitution has changed can no longer stand in for new ones.
    def forget(self, nets):
        for value in list(self.by_value):
            self.by_value[value] = [net for net in self.by_value[value] if net not in nets]

    def new_name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def existing(self, net, complement=False):
        value = self.new.value[net]
        if complement:
            value = ~value & MASK
        # A net that the words show constant is taken for a tie cell's only once proven so.
        if value in (0, MASK):
            for candidate in self.by_value.get(value, []):
                source = self.old.driver.get(candidate)
                if source and source[0] != "port" and self.old.cell_of(source[0]).endswith("conb_1"):
                    return candidate if self.proven(candidate, net, complement) else None
            raise ValueError("a constant has no tie cell in the routed netlist")
        keys = self.new.cone_support(net)
        for candidate in self.by_value.get(value, []):
            if self.old.cone_support(candidate) == keys and self.usable(candidate) and \
                    self.proven(candidate, net, complement):
                return candidate
        return None

    # A net of the routed netlist stands in for a new one only when the two are proven equal.
    def proven(self, old_net, new_net, complement):
        key = (old_net, new_net, complement)
        if key not in self.proofs:
            inputs = {self.leaf_ids[leaf] for leaf in self.old.cone_support(old_net) | self.new.cone_support(new_net)}
            self.proofs[key] = not run_equiv(self.old, self.new, [(old_net, new_net)], self.leaf_ids, inputs,
                                             f"{self.folder}/prove_reuse", complement)
        return self.proofs[key]

    def usable(self, net):
        source = self.old.driver.get(net)
        if source is None:
            return False
        if source[0] == "port":
            return True
        cell = self.old.cell_of(source[0])
        return not cell.startswith("sky130_fd_sc_hd__sdlclkp") and "clk" not in cell.split("__")[-1][:3]

    def build(self, net):
        if net in self.made:
            return self.made[net]
        if net.startswith("1'b"):
            return net
        found = self.existing(net)
        if found is None:
            inverse = self.existing(net, complement=True)
            if inverse is not None:
                found = self.add_cell("sky130_fd_sc_hd__inv_1", {"A": inverse}, "Y")
        if found is None:
            source = self.new.driver.get(net)
            if source is None or source[0] == "port" or not self.new.combinational(source[0]):
                raise ValueError(f"leaf {net} of the new netlist has no net in the routed one")
            cell, pins = self.new.netlist.instances[source[0]]
            inputs = {pin: self.build(pins[pin][0]) for pin in self.new.library[cell]["inputs"] if pin in pins}
            if len(self.new.library[cell]["outputs"]) != 1:
                raise ValueError(f"{source[0]} ({cell}) has more than one output")
            found = self.add_cell(cell, inputs, source[1])
        self.made[net] = found
        return found

    def add_cell(self, cell, inputs, output_pin):
        name = self.new_name("cell")
        net = self.new_name("net")
        self.cells.append((name, cell, inputs, output_pin, net))
        self.nets.append(net)
        return net


def read_locations(def_path):
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


# ----------------------------------------------------------------------------
# Edit script
# ----------------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--edit", required=True, help="Tcl edit to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rewired", help="nets that lose a pin, to write")
    parser.add_argument("--check", action="store_true",
                        help="only compare, and fail if any endpoint differs (an edited netlist against the new one)")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--changed-only", action="store_true",
                        help="write the changed endpoints to the report and stop, for an edit made elsewhere")
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out"],
                        help="outputs that the layout flow drives, left out of the comparison")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    for name, cell in library.items():
        cell["compiled"] = {pin: compile_function(function, cell["inputs"])
                            for pin, function in cell["outputs"].items() if function and not cell["sequential"]}
    old = Graph(Netlist(args.routed, library), library, args.seed)
    new = Graph(Netlist(args.new, library), library, args.seed)

    pairs, problems = endpoints(new, old)
    old_instances = old.netlist.instances
    compared, changed = [], []
    for (instance, pin), new_net in pairs:
        if instance == "port":
            if any(pin.startswith(prefix) for prefix in args.inserted_ports):
                continue
            old_net = pin
        else:
            cell, pins = old_instances[instance]
            base = pin.split("[")[0]
            old_net = dict(enumerate_bits(base, pins[base]))[pin]
        compared.append((instance, pin, old_net, new_net))
    equal_words = [entry for entry in compared if new.value.get(entry[3]) == old.value.get(entry[2])]
    changed = [entry for entry in compared if new.value.get(entry[3]) != old.value.get(entry[2])]
    unproven = prove(old, new, [(entry[2], entry[3]) for entry in equal_words], os.path.dirname(args.edit) or ".")
    changed += [equal_words[index] for index in sorted(unproven)]

    # The words are drawn again with the counterexamples in them, so that simulation sees every
    # changed endpoint differ.
    if unproven:
        guide([unproven[index] for index in sorted(unproven)], args.seed)
        old.evaluate(args.seed)
        new.evaluate(args.seed)
        blind = [entry for entry in changed if new.value[entry[3]] == old.value[entry[2]]]
        if blind:
            sys.exit(f"eco_cones: {len(blind)} changed endpoints still look equal in simulation, such as {blind[0][0]}")
    print(f"eco_cones: {len(compared)} endpoints, {len(compared) - len(equal_words)} differ in simulation, "
          f"{len(unproven)} more not proven equal")

    if problems:
        for problem in problems:
            print(f"eco_cones: {problem}", file=sys.stderr)
        sys.exit(f"eco_cones: {len(problems)} changes need more than new cones")
    if args.check:
        for instance, pin, _, _ in changed:
            print(f"eco_cones: differs: {instance}/{pin}")
        if changed:
            sys.exit(f"eco_cones: {len(changed)} of {len(compared)} endpoints differ from the new netlist")
        print(f"eco_cones: every one of {len(compared)} endpoints is proven equal to the new netlist")
        return
    wrong_before = len(changed)
    if args.changed_only:
        for instance, pin, _, _ in changed:
            print(f"eco_cones: changed {instance}/{pin}")
        with open(args.report, "w") as handle:
            json.dump({"endpoints_compared": len(compared),
                       "endpoints_changed": [f"{instance}/{pin}" for instance, pin, _, _ in changed]}, handle, indent=1)
        print(f"eco_cones: {len(compared)} endpoints compared, {wrong_before} changed")
        return

    for instance, pin, _, _ in changed:
        print(f"eco_cones: changed {instance}/{pin}")
    locations = read_locations(args.routed_def)
    patch = Patch(new, old, locations, os.path.dirname(args.edit) or ".", args.prefix)
    substitutions, changed = rectify(old, new, compared, changed, patch)
    for instance, pin, old_net, new_net in changed:
        if instance == "port":
            sys.exit(f"eco_cones: output port {pin} changes, which needs a rewired port driver")
        target = patch.build(new_net)
        patch.rewired.append((instance, pin, old_net, target))
    print(f"eco_cones: {len(substitutions)} substitutions and {len(changed)} copied cones need {len(patch.cells)} new cells")

    # Gates of the routed netlist that drive nothing once the endpoints are rewired
    loads = {net: list(items) for net, items in old.loads.items()}
    for instance, pin, old_net, target in patch.rewired:
        loads[old_net] = [load for load in loads.get(old_net, []) if load != (instance, pin)]
        loads.setdefault(target, []).append((instance, pin))
    for name, cell, inputs, output_pin, net in patch.cells:
        for input_net in inputs.values():
            loads.setdefault(input_net, []).append((name, "in"))
    outputs = set(old.netlist.outputs)
    removed = []
    queue = [old_net for _, _, old_net, _ in patch.rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in outputs:
            continue
        source = old.driver.get(net)
        if source is None or source[0] == "port" or not old.combinational(source[0]) or source[0] in removed:
            continue
        cell, pins = old_instances[source[0]]
        driven = [pins[pin][0] for pin in old.library[cell]["outputs"] if pin in pins]
        if any(loads.get(each) or each in outputs for each in driven):
            continue
        removed.append(source[0])
        for pin in old.library[cell]["inputs"]:
            if pin in pins:
                input_net = pins[pin][0]
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != source[0]]
                queue.append(input_net)

    # Places: each new cell at the middle of what it joins, inputs first
    placed = {}
    driver_of = {net: name for name, _, _, _, net in patch.cells}
    load_of = collections.defaultdict(list)
    for name, cell, inputs, output_pin, net in patch.cells:
        for input_net in inputs.values():
            load_of[input_net].append(name)
    for instance, pin, old_net, target in patch.rewired:
        load_of[target].append(instance)
    for name, cell, inputs, output_pin, net in patch.cells:
        points = []
        for input_net in inputs.values():
            source = old.driver.get(input_net)
            if source and source[0] != "port" and source[0] in locations:
                points.append(locations[source[0]])
            elif input_net in driver_of and driver_of[input_net] in placed:
                points.append(placed[driver_of[input_net]])
        for load in load_of[net]:
            if load in locations:
                points.append(locations[load])
        if not points:
            sys.exit(f"eco_cones: no place for {name}")
        placed[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    with open(args.edit, "w") as edit:
        edit.write("# Generated by flow/eco_cones.py; do not edit.\n")
        edit.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        edit.write("proc eco_net {name} {\n    set net [[ord::get_db_block] findNet $name]\n"
                   "    if {$net eq \"NULL\"} { error \"eco: net $name not found\" }\n    return $net\n}\n")
        edit.write("proc eco_inst {name} {\n    set inst [[ord::get_db_block] findInst $name]\n"
                   "    if {$inst eq \"NULL\"} { error \"eco: instance $name not found\" }\n    return $inst\n}\n")
        constants = sorted({value for _, _, inputs, _, _ in patch.cells for value in inputs.values() if value.startswith("1'b")}
                           | {target for _, _, _, target in patch.rewired if target.startswith("1'b")})
        for value in constants:
            sys.exit(f"eco_cones: a constant input ({value}) needs a tie cell, which the edit does not add yet")
        for net in patch.nets:
            edit.write(f"odb::dbNet_create $block {tcl_name(net)}\n")
        for name, cell, inputs, output_pin, net in patch.cells:
            x, y = placed[name]
            edit.write(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl_name(name)}]\n")
            edit.write(f"$inst setLocation {x} {y}\n$inst setPlacementStatus PLACED\n")
            for pin, input_net in inputs.items():
                edit.write(f"[$inst findITerm {pin}] connect [eco_net {tcl_name(input_net)}]\n")
            edit.write(f"[$inst findITerm {output_pin}] connect [eco_net {tcl_name(net)}]\n")
        for instance, pin, old_net, target in patch.rewired:
            edit.write(f"set iterm [[eco_inst {tcl_name(instance)}] findITerm {pin}]\n")
            edit.write(f"$iterm disconnect\n$iterm connect [eco_net {tcl_name(target)}]\n")
        for name in removed:
            edit.write(f"odb::dbInst_destroy [eco_inst {tcl_name(name)}]\n")
        edit.write("foreach net [$block getNets] {\n"
                   "    if {[$net getSigType] eq \"SIGNAL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n"
                   "        odb::dbNet_destroy $net\n    }\n}\n")

    lost = {old_net for _, _, old_net, _ in patch.rewired}
    for name in removed:
        cell, pins = old_instances[name]
        lost |= {pins[pin][0] for pin in old.library[cell]["inputs"] if pin in pins}
    with open(args.rewired, "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(lost) if not net.startswith("1'b")))

    report = {
        "endpoints_compared": len(pairs),
        "endpoints_changed": [f"{instance}/{pin}" for instance, pin, _, _ in changed],
        "cells_added": [{"name": name, "cell": cell, "at": placed[name]} for name, cell, _, _, _ in patch.cells],
        "cells_removed": [{"name": name, "cell": old.cell_of(name)} for name in removed],
        "substitutions": [{"net": net, "pins": [f"{name}/{pin}" for name, pin in pins], "like": offer,
                           "endpoints_right": count} for net, pins, offer, count in substitutions],
        "endpoints_copied": [f"{instance}/{pin}" for instance, pin, _, _ in changed],
        "nets_reused": sorted({net for net in patch.made.values() if not net.startswith(args.prefix)}),
        "reuse_proofs": len(patch.proofs),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco_cones: {len(compared)} endpoints compared, {wrong_before} changed, "
          f"{wrong_before - len(changed)} put right by {len(substitutions)} substitutions, {len(changed)} by copied cones, "
          f"{len(patch.cells)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
