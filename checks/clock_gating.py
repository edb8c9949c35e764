#!/usr/bin/env python3
# ============================================================================
# clock_gating.py    register enables and clock gates per unit
# ============================================================================
"""Count register bits, load enables and clock gates of a flat netlist, per unit.

A bit has a load enable when one net, held at one value, makes its next state equal its own
output. The D cone is simulated on random patterns to a fixed depth, and every candidate net is
confirmed by forcing it. A bit is gated when a clock gate below the root gates of the top level
drives its clock pin. Ungated bits that share an enable net and a clock form a group, and every
group of MIN_GROUP bits or more must be gated or waived.
"""

import argparse
import fnmatch
import pathlib
import random
import re
import sys
from collections import Counter, defaultdict

MIN_GROUP = 4
CONE_DEPTH = 12
PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
SEED = 20261220


class Failure(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.next_state = None
        self.clocked_on = None
        self.state_names = ()
        self.is_latch = False
        self.gate_pins = {}
        self.macro = False

    @property
    def kind(self):
        if self.gate_pins:
            return "gate"
        if self.next_state is not None:
            return "flop"
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.is_latch or self.macro or not outputs or any(pin not in self.functions for pin in outputs):
            return "other"
        return "comb"


GROUP_RE = re.compile(r'^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
ATTR_RE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
STRING_RE = re.compile(r'"[^"]*"')


def read_liberty(paths):
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in text.splitlines():
            group = GROUP_RE.match(line)
            if group:
                kind, args = group.group(1), group.group(2).replace('"', "").strip()
                if kind == "cell":
                    cell = Master(args)
                    masters[args] = cell
                    cell_depth = depth + 1
                elif cell is not None and kind in ("pin", "bus") and depth == cell_depth:
                    pin = args
                    pin_depth = depth + 1
                elif cell is not None and kind == "ff" and depth == cell_depth:
                    cell.state_names = tuple(name.strip() for name in args.split(","))
                    cell.next_state = ""
                elif cell is not None and kind == "latch" and depth == cell_depth:
                    cell.is_latch = True
            else:
                attr = ATTR_RE.match(line)
                if attr and cell is not None:
                    key, value = attr.group(1), attr.group(2).strip()
                    if pin is not None and depth == pin_depth:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                            cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = pin
                    elif key == "next_state":
                        cell.next_state = value
                    elif key == "clocked_on":
                        cell.clocked_on = value
                    elif key == "is_macro_cell":
                        cell.macro = value == "true"
            stripped = STRING_RE.sub("", line)
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    return masters


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!&|^*+()]))")
OPERATORS = {"!": "~", "&": "&", "*": "&", "|": "|", "+": "|", "^": "^", "(": "(", ")": ")"}


def compile_function(expression, names):
    """Liberty function to a Python expression over v[i], i the index of a pin in names."""
    out = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        token = EXPRESSION_TOKEN.match(expression, position)
        if not token:
            raise Failure(f"liberty function '{expression}' not understood")
        position = token.end()
        name, constant, operator = token.groups()
        if name:
            if name not in names:
                raise Failure(f"liberty function '{expression}' reads unknown pin {name}")
            out.append(f"v[{names.index(name)}]")
        elif constant:
            out.append("-1" if constant == "1" else "0")
        else:
            out.append(OPERATORS[operator])
    return " ".join(out) or "0"


# ============================================================================
# Netlist
# ============================================================================

class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


NET_TOKEN = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bB][01]+)"
HEADER_RE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)$", re.S)
DECLARATION_RE = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
INSTANCE_RE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
PIN_RE = re.compile(r"\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN_RE = re.compile(rf"^assign\s+({NET_TOKEN})\s*=\s*({NET_TOKEN})$", re.S)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    bit = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]$", token)
    if bit:
        return f"{bit.group(1)}[{bit.group(2)}]"
    constant = re.match(r"^\d+'[bB]([01]+)$", token)
    if constant:
        if len(constant.group(1)) != 1:
            raise Failure(f"constant {token} wider than one bit")
        return f"1'b{constant.group(1)}"
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", token):
        return token
    raise Failure(f"net '{token}' not understood")


def split_nets(expression):
    """One pin's connection as a list of nets, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Failure(f"concatenation '{expression[:60]}' not closed")
        parts = [part.strip() for part in expression[1:-1].split(",")]
        return [net_name(part + (" " if part.startswith("\\") else "")) for part in parts]
    return [net_name(expression + (" " if expression.startswith("\\") else ""))]


def statements(text):
    """Statements of the netlist with the line each starts on, comments removed."""
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    pieces = []
    start = None
    for token in re.finditer(r"\\\S+|;|[^\\;]+", text):
        piece = token.group(0)
        if piece == ";":
            yield start or line, "".join(pieces).strip()
            pieces = []
            start = None
            continue
        if start is None and piece.strip():
            start = line + piece[:len(piece) - len(piece.lstrip())].count("\n")
        pieces.append(piece)
        line += piece.count("\n")
    yield start or line, "".join(pieces).strip()


def read_netlist(path, masters, top):
    if not pathlib.Path(path).is_file():
        raise Failure(f"netlist {path} not found")
    ports = {}
    instances = []
    aliases = {}
    found_top = False
    ended = False
    for line, statement in statements(pathlib.Path(path).read_text()):
        if not statement:
            continue
        where = f"{path}:{line}"
        if statement == "endmodule" or statement.startswith("endmodule"):
            if statement.strip() != "endmodule" or not found_top:
                raise Failure(f"{where}: '{statement[:60]}' not understood")
            ended = True
            continue
        if ended:
            raise Failure(f"{where}: statement after endmodule: '{statement[:60]}'")
        header = HEADER_RE.match(statement)
        if header:
            if header.group(1) != top or found_top:
                raise Failure(f"{where}: module {header.group(1)} is not the one top {top}")
            found_top = True
            continue
        if not found_top:
            raise Failure(f"{where}: '{statement[:60]}' before the module header")
        declaration = DECLARATION_RE.match(statement)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if not name:
                    raise Failure(f"{where}: empty name in declaration")
                if kind == "wire":
                    net_name(name + (" " if name.startswith("\\") else ""))
                    continue
                if msb is None:
                    ports[name] = kind
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for index in range(low, high + 1):
                        ports[f"{name}[{index}]"] = kind
            continue
        assign = ASSIGN_RE.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE_RE.match(statement)
        if instance:
            master_name, name, body = instance.groups()
            name = net_name(name)
            if master_name not in masters:
                raise Failure(f"{where}: cell {master_name} of {name} is in no library given")
            master = masters[master_name]
            pins = {}
            position = 0
            body = body.strip()
            while position < len(body):
                pin = PIN_RE.match(body, position)
                if not pin or pin.end() == position:
                    raise Failure(f"{where}: pin list of {name} not understood near '{body[position:position + 60]}'")
                position = pin.end()
                pin_name = pin.group(1)
                if pin_name not in master.directions:
                    raise Failure(f"{where}: {master_name} has no pin {pin_name}")
                nets = split_nets(pin.group(2))
                if len(nets) == 1:
                    pins[pin_name] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin_name}[{index}]"] = net
            instances.append(Instance(name, master, pins))
            continue
        raise Failure(f"{where}: '{statement[:80]}' not understood")
    if not found_top or not ended:
        raise Failure(f"{path}: module {top} missing or not ended")
    return ports, instances, aliases


# ============================================================================
# Design graph
# ============================================================================

class Design:
    def __init__(self, ports, instances, aliases, constants):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.constants = dict(constants)
        self.aliases = aliases
        self.compiled = {}
        for instance in instances:
            master = instance.master
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if master.directions.get(base) == "output":
                    if net in self.driver or net in ports and ports[net] == "input":
                        raise Failure(f"net {net} has more than one driver")
                    self.driver[net] = (instance, pin)
        for net in ("1'b0", "1'b1"):
            self.constants[net] = int(net[-1])
        self.propagate_constants()

    def propagate_constants(self):
        """Nets that the tie cells and the case settings fix, through the logic."""
        readers = defaultdict(list)
        for instance in self.instances:
            if instance.master.kind != "comb":
                continue
            for pin, net in instance.pins.items():
                if instance.master.directions.get(pin) == "input":
                    readers[self.resolve(net)].append(instance)
        work = [instance for instance in self.instances if instance.master.kind == "comb"]
        while work:
            instance = work.pop()
            for pin, net in instance.pins.items():
                if instance.master.directions.get(pin) != "output" or net in self.constants:
                    continue
                inputs, function = self.function(instance, pin)
                known = [self.constants.get(self.resolve(instance.pins.get(name, ""))) for name in inputs]
                free = [index for index, value in enumerate(known) if value is None]
                if len(free) > 6:
                    continue
                results = set()
                for combination in range(1 << len(free)):
                    values = [(-1 if value else 0) if value is not None else 0 for value in known]
                    for bit, index in enumerate(free):
                        values[index] = -1 if combination >> bit & 1 else 0
                    results.add(function(values) & 1)
                if len(results) == 1:
                    self.constants[net] = results.pop()
                    work.extend(readers.get(net, []))

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise Failure(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def function(self, instance, pin):
        key = (instance.master.name, pin)
        if key not in self.compiled:
            master = instance.master
            inputs = sorted(name for name, direction in master.directions.items() if direction == "input")
            expression = master.functions.get(pin)
            if expression is None:
                raise Failure(f"{master.name} pin {pin} has no function")
            code = compile_function(expression, inputs)
            self.compiled[key] = (inputs, eval(f"lambda v: {code}"))
        return self.compiled[key]

    def single_input(self, instance):
        """For a buffer or inverter, its input net and whether it inverts."""
        master = instance.master
        if master.kind != "comb":
            return None
        outputs = [pin for pin, direction in master.directions.items() if direction == "output"]
        inputs = [pin for pin, direction in master.directions.items() if direction == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        expression = master.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if expression == inputs[0]:
            return instance.pins.get(inputs[0]), False
        if expression in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return instance.pins.get(inputs[0]), True
        return None


def hierarchy(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return parts[:-1], parts[-1]


def register_label(name):
    return re.sub(r"\$.*$", "", hierarchy(name)[1])


def unit_table(flop_names):
    """Unit of each register: the first instance level that holds registers of its own."""
    paths = {name: hierarchy(name)[0] for name in flop_names}

    def levels(path):
        return [index + 1 for index, part in enumerate(path) if not part.startswith("g_")]

    owners = set()
    for path in paths.values():
        if levels(path):
            owners.add(tuple(path[:levels(path)[-1]]))
    units = {}
    for name, path in paths.items():
        units[name] = "spb"
        for level in levels(path):
            if tuple(path[:level]) in owners:
                units[name] = ".".join(path[:level])
                break
    return units


# ============================================================================
# Clocks
# ============================================================================

def trace_clock(design, net):
    """Gates on the way from a clock pin to its source, nearest first, and the source net."""
    gates = []
    seen = set()
    while True:
        net = design.resolve(net)
        if net in seen:
            raise Failure(f"clock loop at {net}")
        seen.add(net)
        if net in design.ports:
            return gates, net
        if net not in design.driver:
            raise Failure(f"clock net {net} has no driver")
        instance, pin = design.driver[net]
        if instance.master.kind == "gate":
            gates.append(instance)
            net = instance.pins.get(instance.master.gate_pins["clock"])
            if net is None:
                raise Failure(f"clock gate {instance.name} has no clock input")
            continue
        through = design.single_input(instance)
        if through is None or through[0] is None:
            return gates, net
        net = through[0]


def is_root_gate(instance):
    """Gates instantiated in the top level itself stop or start a whole domain."""
    path, _ = hierarchy(instance.name)
    return len(path) == 1 and not path[0].startswith("g_")


# ============================================================================
# Enables
# ============================================================================

def flop_state(instance):
    """Next-state function of a flop with IQ as the state, and its pin names."""
    master = instance.master
    state = master.state_names[0] if master.state_names else "IQ"
    read = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", master.next_state))
    inputs = sorted(name for name, direction in master.directions.items() if direction == "input" and name in read)
    names = inputs + [state]
    code = compile_function(master.next_state, names)
    return names, eval(f"lambda v: {code}")


def flop_outputs(instance):
    """Output nets of a flop and whether each reads the inverted state."""
    outputs = []
    master = instance.master
    state, inverse = (master.state_names + ("IQ", "IQ_N"))[:2]
    for pin, direction in master.directions.items():
        if direction != "output" or pin not in instance.pins:
            continue
        function = master.functions.get(pin, "").replace(" ", "")
        if function == state:
            outputs.append((instance.pins[pin], False))
        elif function == inverse:
            outputs.append((instance.pins[pin], True))
        else:
            raise Failure(f"{master.name} output {pin} is neither state nor its inverse")
    return outputs


def find_enables(design, instance, names, next_state, generator):
    """Literals (net, value) that hold the flop, each confirmed by forcing it."""
    outputs = flop_outputs(instance)
    own = {net for net, _ in outputs}
    state_pin = names[-1]

    # cone to a fixed depth
    order = []
    functions = {}
    depth = {}
    stack = []
    for pin in names[:-1]:
        net = instance.pins.get(pin)
        if net is None:
            raise Failure(f"input {pin} of {instance.name} is not connected")
        stack.append((design.resolve(net), 1))
    visiting = set()
    leaves = set()

    def visit(net, level):
        if net in functions or net in leaves:
            return
        if net in visiting:
            leaves.add(net)
            return
        driver = design.driver.get(net)
        if level > CONE_DEPTH or net in own or net in design.constants or driver is None \
                or driver[0].master.kind != "comb":
            if driver is None and net not in design.ports and net not in design.constants:
                raise Failure(f"net {net} read by the cone of {instance.name} has no driver")
            leaves.add(net)
            return
        visiting.add(net)
        cell, pin = driver
        inputs, function = design.function(cell, pin)
        sources = []
        for input_pin in inputs:
            source = cell.pins.get(input_pin)
            if source is None:
                raise Failure(f"input {input_pin} of {cell.name} is not connected")
            source = design.resolve(source)
            visit(source, level + 1)
            sources.append(source)
        visiting.discard(net)
        functions[net] = (sources, function)
        order.append(net)

    for net, level in stack:
        visit(net, level)

    if not (leaves & own):
        return None, set()

    state_value = generator.getrandbits(PATTERNS)
    values = {}
    for leaf in sorted(leaves):
        if leaf in own:
            inverted = dict(outputs)[leaf]
            values[leaf] = (~state_value & MASK) if inverted else state_value
        elif leaf in design.constants and design.constants[leaf] is not None:
            values[leaf] = MASK if design.constants[leaf] else 0
        else:
            values[leaf] = generator.getrandbits(PATTERNS)

    root_inputs = [design.resolve(instance.pins[pin]) for pin in names[:-1]]

    def evaluate(forced=None):
        current = dict(values)
        if forced:
            current[forced[0]] = forced[1]
        for net in order:
            if forced and net == forced[0]:
                continue
            sources, function = functions[net]
            current[net] = function([current[source] for source in sources]) & MASK
        return next_state([current[net] for net in root_inputs] + [state_value]) & MASK, current

    base, current = evaluate()
    hold = ~(base ^ state_value) & MASK
    if hold == 0:
        return False, set()

    # nets that read the flop's own output
    dependent = set(leaves & own)
    for net in order:
        if any(source in dependent for source in functions[net][0]):
            dependent.add(net)
    nets = [net for net in list(order) + sorted(leaves) if net not in dependent and net not in design.constants]

    # A net qualifies when the patterns in which it holds its value all keep the state. An
    # enable that the random patterns never assert leaves no such trace, so then every net is
    # tried, and it must also change the state when forced the other way.
    literals = set()
    for exhaustive in [hold == MASK]:
        for net in nets:
            signal = current[net]
            for value in (0, 1):
                occurs = signal if value else ~signal & MASK
                if not exhaustive and (occurs == 0 or occurs & ~hold & MASK):
                    continue
                forced, _ = evaluate((net, MASK if value else 0))
                if forced != state_value:
                    continue
                if exhaustive:
                    released, _ = evaluate((net, 0 if value else MASK))
                    if released == state_value:
                        continue
                literals.add((net, value, bin(occurs).count("1")))
    return hold == MASK and not literals, literals


def canonical(design, literal):
    """A literal moved back through buffers and inverters to the net that they copy."""
    net, value = literal[:2]
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            break
        through = design.single_input(driver[0])
        if through is None or through[0] is None:
            break
        net, value = design.resolve(through[0]), value ^ int(through[1])
    return net, value


# ============================================================================
# Waivers
# ============================================================================

def read_waivers(path):
    waivers = []
    if path is None:
        return waivers
    if not pathlib.Path(path).is_file():
        raise Failure(f"waiver file {path} not found")
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) < 2 or len(parts[1].strip()) < 10:
            raise Failure(f"{path}:{number}: a waiver needs a pattern and a written reason")
        waivers.append({"pattern": parts[0], "reason": parts[1].strip(), "line": number, "used": 0})
    return waivers


def compress(labels):
    """Register labels with their indices folded, such as rp_data[31:0]."""
    groups = defaultdict(set)
    plain = set()
    for label in labels:
        match = re.match(r"^(.*)\[(\d+)\]$", label)
        if match:
            groups[match.group(1)].add(int(match.group(2)))
        else:
            plain.add(label)
    out = sorted(plain)
    for base in sorted(groups):
        indices = sorted(groups[base])
        if indices == list(range(indices[0], indices[-1] + 1)) and len(indices) > 1:
            out.append(f"{base}[{indices[-1]}:{indices[0]}]")
        else:
            out.append(f"{base}[{','.join(map(str, indices))}]")
    return " ".join(out)


# ============================================================================
# Main
# ============================================================================

def measure(args):
    for path in args.lib:
        if not pathlib.Path(path).is_file():
            raise Failure(f"library {path} not found")
    masters = read_liberty(args.lib)
    constants = {}
    for setting in args.case:
        name, _, value = setting.partition("=")
        if value not in ("0", "1"):
            raise Failure(f"case setting {setting} is not NAME=0 or NAME=1")
        constants[name] = int(value)
    ports, instances, aliases = read_netlist(args.netlist, masters, args.top)
    design = Design(ports, instances, aliases, constants)
    waivers = read_waivers(args.exceptions)
    generator = random.Random(SEED)

    flops = [instance for instance in instances if instance.master.kind == "flop"]
    gates = [instance for instance in instances if instance.master.kind == "gate"]
    if not flops:
        raise Failure(f"{args.netlist} holds no registers")
    units = unit_table([flop.name for flop in flops])

    # clocks and gates
    gate_loads = defaultdict(list)
    clock_of = {}
    gated = {}
    for flop in flops:
        master = flop.master
        clock_pin = re.sub(r"[!() ]", "", master.clocked_on or "")
        if clock_pin not in flop.pins:
            raise Failure(f"clock pin {clock_pin or '?'} of {flop.name} is not connected")
        path, source = trace_clock(design, flop.pins[clock_pin])
        local = [gate for gate in path if not is_root_gate(gate)]
        gated[flop.name] = bool(local)
        clock_of[flop.name] = source
        if local:
            gate_loads[local[0].name].append(flop.name)
    gate_unit = {}
    for gate in gates:
        if is_root_gate(gate):
            gate_unit[gate.name] = "spb"
            continue
        path, _ = hierarchy(gate.name)
        named = [units[flop] for flop in gate_loads.get(gate.name, [])]
        if named:
            gate_unit[gate.name] = Counter(named).most_common(1)[0][0]
        elif path:
            gate_unit[gate.name] = ".".join(path)
        else:
            gate_unit[gate.name] = "spb"

    # enables of the bits that no gate holds
    enables = {}
    constant_bits = []
    state_cache = {}
    for flop in flops:
        if gated[flop.name]:
            continue
        key = flop.master.name
        if key not in state_cache:
            state_cache[key] = flop_state(flop)
        names, next_state = state_cache[key]
        constant, literals = find_enables(design, flop, names, next_state, generator)
        if constant:
            constant_bits.append(flop.name)
        if literals:
            enables[flop.name] = {}
            for literal in literals:
                key = canonical(design, literal)
                enables[flop.name][key] = max(enables[flop.name].get(key, 0), literal[2])

    # Weakest enables first: a net that is inactive more often holds fewer bits but tells their
    # own load apart, such as one FIFO row against the write request of all rows. A net takes
    # a group only while MIN_GROUP of its bits are free, so nested enables such as the carries
    # of a counter leave the lower bits to the common enable.
    holders = defaultdict(set)
    weakness = Counter()
    for name, literals in enables.items():
        for literal, count in literals.items():
            key = (clock_of[name], literal)
            holders[key].add(name)
            weakness[key] = max(weakness[key], count)
    free = set(enables)
    groups = {}
    for key in sorted(holders, key=lambda key: (-weakness[key], -len(holders[key]), key)):
        members = holders[key] & free
        if len(members) >= args.min_group:
            groups[key] = sorted(members)
            free -= members
    for key in sorted(holders, key=lambda key: (-len(holders[key] & free), key)):
        members = holders[key] & free
        if members:
            groups[key] = sorted(members)
            free -= members

    # table
    rows = defaultdict(lambda: Counter())
    for flop in flops:
        row = rows[units[flop.name]]
        row["bits"] += 1
        if gated[flop.name]:
            row["gated"] += 1
            row["enabled"] += 1
        elif flop.name in enables:
            row["ungated"] += 1
            row["enabled"] += 1
    for gate in gates:
        rows[gate_unit[gate.name]]["root" if is_root_gate(gate) else "gates"] += 1

    width = max(len(unit) for unit in rows) + 2
    print(f"clock gating of {args.netlist}")
    print()
    header = f"{'Unit':<{width}}{'Bits':>7}{'Enabled':>9}{'Gated':>7}{'Ungated':>9}{'Gates':>7}"
    print(header)
    print("-" * len(header))
    total = Counter()
    for unit in sorted(rows):
        row = rows[unit]
        total.update(row)
        print(f"{unit:<{width}}{row['bits']:>7}{row['enabled']:>9}{row['gated']:>7}{row['ungated']:>9}{row['gates']:>7}")
    print("-" * len(header))
    print(f"{'total':<{width}}{total['bits']:>7}{total['enabled']:>9}{total['gated']:>7}{total['ungated']:>9}{total['gates']:>7}")
    print(f"root gates of the top level: {total['root']}")
    if constant_bits:
        print(f"bits whose next state always equals their output: {len(constant_bits)} "
              f"({compress(register_label(name) for name in constant_bits[:8])} ...)")
    print()

    # groups against the rule
    failures = 0
    waived = 0
    listed = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    big = [(key, members) for key, members in listed if len(members) >= args.min_group]
    if big:
        print(f"ungated enable groups of {args.min_group} bits or more:")
    for (clock, (net, value)), members in big:
        unit = "+".join(sorted({units[name] for name in members}))
        labels = compress(register_label(name) for name in members)
        full = [f"{units[name]}.{register_label(name)}" for name in members]
        waiver = next((entry for entry in waivers
                       if all(fnmatch.fnmatchcase(name, entry["pattern"]) for name in full)), None)
        if waiver:
            waiver["used"] += 1
            waived += 1
            verdict = f"waived (line {waiver['line']})"
        else:
            failures += 1
            verdict = "FAIL"
        print(f"  {verdict:<18}{unit}  {len(members)} bits  enable {net}={1 - value} on {clock}  {labels}")
    stale = [entry for entry in waivers if not entry["used"]]
    for entry in stale:
        print(f"  FAIL waiver line {entry['line']} ({entry['pattern']}) matches no ungated group")
    print()

    verdict = "FAIL" if failures or stale else "PASS"
    print(f"clock gating: {verdict}, {total['gated']} of {total['enabled']} enabled bits gated by "
          f"{total['gates']} gates, {failures} ungated groups of {args.min_group} bits or more unwaived, "
          f"{waived} waived, {len(stale)} stale waivers")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="cell and macro libraries")
    parser.add_argument("--exceptions", help="waiver file, one group pattern and reason a line")
    parser.add_argument("--top", default="spb")
    parser.add_argument("--case", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--min-group", type=int, default=MIN_GROUP)
    args = parser.parse_args()
    try:
        return measure(args)
    except Failure as error:
        print(f"clock gating: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
