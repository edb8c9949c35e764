#!/usr/bin/env python3
# ============================================================================
# eco_spares.py    metal-only edit on the layout's spare cells
# ============================================================================
"""Turn a rectification of the routed netlist into an edit that uses only spare cells.

The rectification names, for each pin that changes, the routed nets that it is to read, as an
expression or as a register's next state. The new logic is synthesized onto the spare cells'
functions alone, and each new gate is given the nearest free spare of its kind, within the reach
of every pin that it joins. A used spare's inputs leave its tie net, and its unused inputs stay
tied. No cell is added, removed or moved.

Rectification lines:

    next-state  REGISTERS  cone  ENDPOINTS
        every load pin of a register's output that lies in the fan-in of the endpoints' D pins
        reads the register's D net instead (names with * as the only wildcard)
    pin  INSTANCE/PIN  =  EXPRESSION
        the pin reads the expression, over routed nets with ~ & | and parentheses
    loads  NET  =  EXPRESSION
        every load pin of the net reads the expression

An expression is covered gate by gate as it is written, so its form chooses the spare kinds.
"""

import argparse
import collections
import itertools
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_rectification(path):
    rules = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "next-state" and len(words) == 4 and words[2] == "cone":
            rules.append(("next", words[1], words[3], number))
        elif words[0] == "pin" and len(words) >= 4 and words[2] == "=":
            instance, pin = words[1].rsplit("/", 1)
            rules.append(("pin", (instance, pin), " ".join(words[3:]), number))
        elif words[0] == "net" and len(words) >= 4 and words[2] == "=":
            rules.append(("named", words[1], " ".join(words[3:]), number))
        elif words[0] == "loads" and len(words) >= 4 and words[2] == "=":
            rules.append(("loads", words[1], " ".join(words[3:]), number))
        else:
            sys.exit(f"eco_spares: {path}:{number}: line not understood: {line}")
    return rules


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace("\\*", ".*"), name) is not None


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_def(path):
    """Component places and the core's lower left corner, in database units."""
    places, units = {}, 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places, units


# ----------------------------------------------------------------------------
# Synthesis onto the spare functions
# ----------------------------------------------------------------------------

# The spare groups hold two-input gates, inverters and buffers. An expression is parsed to a tree
# and covered gate by gate, with an inverted AND or OR taken by a NAND or NOR. ABC's mapping with
# a library of these cells alone came out one or two gates larger on ECO 2's expressions.
TOKENS = re.compile(r"\s*(\(|\)|~|&|\||[^\s()~&|]+)")
GATES = {"and": "sky130_fd_sc_hd__and2_2", "nand": "sky130_fd_sc_hd__nand2_2", "or": "sky130_fd_sc_hd__or2_2",
         "nor": "sky130_fd_sc_hd__nor2_2", "inv": "sky130_fd_sc_hd__inv_2", "buf": "sky130_fd_sc_hd__buf_2"}
FORMS = {"and": "{A} & {B}", "nand": "~({A} & {B})", "or": "{A} | {B}", "nor": "~({A} | {B})", "inv": "~{A}",
         "buf": "{A}"}

# A group's MUX2 serves as a second AND, with A0 left on the tie net: A1 takes A, and S takes B.
MUX = "sky130_fd_sc_hd__mux2_2"
STAND_INS = {GATES["and"]: [MUX]}
PIN_MAPS = {MUX: {"A": "A1", "B": "S", "X": "X"}}


def expression_nets(text):
    tokens = TOKENS.findall(text)
    return [token for index, token in enumerate(tokens) if token not in "()~&|"
            and not (token == "buf" and index + 1 < len(tokens) and tokens[index + 1] == "(")]


def parse(text):
    tokens = TOKENS.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position] if position < len(tokens) else None
        if expected and token != expected:
            raise ValueError(f"expected {expected} in {text}")
        position += 1
        return token

    def operation(kind, operator, operand):
        items = [operand()]
        while position < len(tokens) and tokens[position] == operator:
            take()
            items.append(operand())
        return items[0] if len(items) == 1 else (kind, items)

    def factor():
        token = take()
        if token == "~":
            return ("not", factor())
        if token == "(":
            node = expression()
            take(")")
            return node
        if token in (None, ")", "&", "|"):
            raise ValueError(f"unexpected {token} in {text}")
        if token == "buf" and position < len(tokens) and tokens[position] == "(":
            take("(")
            node = expression()
            take(")")
            return ("buf", node)
        return ("net", token)

    def term():
        return operation("and", "&", factor)

    def expression():
        return operation("or", "|", term)

    node = expression()
    if position != len(tokens):
        raise ValueError(f"trailing {tokens[position]} in {text}")
    return node


def cover(node, cells, invert=False, named=None):
    """Net that carries the node, or its complement with invert; gates are appended to cells."""
    named = named or {}
    kind = node[0]
    if kind == "net":
        net = named.get(node[1], node[1])
        if not invert:
            return net
        return add_gate(cells, "inv", [net])
    if kind == "not":
        return cover(node[1], cells, not invert, named)
    if kind == "buf":
        return add_gate(cells, "inv" if invert else "buf", [cover(node[1], cells, False, named)])
    operands = [cover(each, cells, False, named) for each in node[1]]
    while len(operands) > 2:
        operands = [add_gate(cells, kind, operands[:2])] + operands[2:]
    return add_gate(cells, {"and": "nand", "or": "nor"}[kind] if invert else kind, operands)


def add_gate(cells, kind, inputs):
    output = f"w{len(cells)}"
    cells.append((kind, dict(zip("AB", inputs)), output))
    return output


def prove_cover(expressions, outputs, cells, folder, yosys):
    """Yosys proves the gates equal to the expressions, or the run stops."""
    nets = sorted({net for text in expressions for net in expression_nets(text)})
    ports = {net: f"n{index}" for index, net in enumerate(nets)}

    def rename(text):
        return "".join(ports.get(token, token) for token in re.findall(r"[^\s()~&|]+|[()~&|]", text))

    header = ", ".join(list(ports.values()) + [f"p{i}" for i in range(len(expressions))])
    declarations = [f"  input {port};" for port in ports.values()] + [f"  output p{i};" for i in range(len(expressions))]
    gold = [f"module gold ({header});"] + declarations
    gold += [f"  assign p{i} = {rename(text)};" for i, text in enumerate(expressions)] + ["endmodule"]
    gate = [f"module gate ({header});"] + declarations + [f"  wire {output};" for _, _, output in cells]
    for kind, inputs, output in cells:
        gate.append(f"  assign {output} = " + FORMS[kind].format(**{pin: ports.get(net, net) for pin, net in inputs.items()}) + ";")
    gate += [f"  assign p{i} = {ports.get(net, net)};" for i, net in enumerate(outputs)] + ["endmodule"]
    source = os.path.join(folder, "patch_proof.v")
    with open(source, "w") as handle:
        handle.write("\n".join(gold + gate) + "\n")
    script = (f"read_verilog {source}; proc; miter -equiv -flatten -make_assert gold gate miter; "
              f"sat -verify -prove-asserts -show-ports miter")
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_spares: the spare gates do not match the rectification:\n{result.stdout[-1500:]}{result.stderr[-1500:]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--rectification", required=True)
    parser.add_argument("--lib", required=True, help="Liberty of the standard cells, for pin directions")
    parser.add_argument("--reach", type=float, default=400.0, help="longest distance from a spare to a pin it joins, um")
    parser.add_argument("--weak-reach", type=float, default=120.0,
                        help="longest distance from a driver of size 0 or 1 to a spare that it feeds, um")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--touched", required=True, help="nets that gain or lose a pin, to write")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.edit))
    os.makedirs(folder, exist_ok=True)

    library = eco_cones.read_liberty([args.lib])
    for cell in library.values():
        cell["compiled"] = {}
    netlist = eco_cones.Netlist(args.routed, library)
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        info = library.get(cell)
        for pin, bits in pins.items():
            if len(bits) != 1:
                continue
            if info and pin in info["outputs"]:
                driver[bits[0]] = (name, pin)
            else:
                loads[bits[0]].append((name, pin))
    places, units = read_def(args.routed_def)

    def sequential(name):
        info = library.get(netlist.instances[name][0])
        return info is None or info["sequential"]

    # Pins to move, and to what
    moves = []            # (instance, pin, old net, expression or net)
    named = []            # (name, expression) of the new nets that expressions read by name

    def check_nets(text, number):
        for net in expression_nets(text):
            if net not in driver and net not in netlist.inputs and net not in dict(named):
                sys.exit(f"eco_spares: line {number}: no driven net {net}")

    for kind, first, second, number in read_rectification(args.rectification):
        if kind == "named":
            if first in driver:
                sys.exit(f"eco_spares: line {number}: {first} is a routed net")
            check_nets(second, number)
            named.append((first, second))
        elif kind == "next":
            registers = [name for name in netlist.instances
                         if matches(first, plain(name).split("$")[0]) and sequential(name)]
            endpoints = [name for name in netlist.instances
                         if matches(second, plain(name).split("$")[0]) and sequential(name)]
            if not registers or not endpoints:
                sys.exit(f"eco_spares: line {number}: {first if not registers else second} matches no register")
            cone, stack = set(), [netlist.instances[name][1]["D"][0] for name in endpoints]
            while stack:
                net = stack.pop()
                source = driver.get(net)
                if source is None or source[0] in cone or sequential(source[0]):
                    continue
                cone.add(source[0])
                cell, pins = netlist.instances[source[0]]
                stack += [pins[pin][0] for pin in library[cell]["inputs"] if pin in pins]
            count = 0
            for name in registers:
                pins = netlist.instances[name][1]
                q_net, d_net = pins["Q"][0], pins["D"][0]
                for load, pin in loads.get(q_net, []):
                    if load in cone:
                        moves.append((load, pin, q_net, d_net))
                        count += 1
            print(f"eco_spares: line {number}: {count} pins of {len(registers)} registers read their next state")
        elif kind == "loads":
            if first not in driver:
                sys.exit(f"eco_spares: line {number}: no driven net {first}")
            check_nets(second, number)
            for load, pin in sorted(loads.get(first, [])):
                moves.append((load, pin, first, second))
        else:
            instance, pin = first
            name = next((each for each in netlist.instances if plain(each) == instance), None)
            if name is None or pin not in netlist.instances[name][1]:
                sys.exit(f"eco_spares: line {number}: no pin {instance}/{pin}")
            check_nets(second, number)
            moves.append((name, pin, netlist.instances[name][1][pin][0], second))

    # New logic, mapped onto the spare functions and proven equal to the expressions. Named nets
    # come first, and the proof reads them written out in full.
    expressions, outputs, gates, groups = [], [], [], []
    made, leading = {}, []
    for name, text in named:
        first = len(gates)
        try:
            made[name] = cover(parse(text), gates, named=made)
        except ValueError as error:
            sys.exit(f"eco_spares: {error}")
        leading.append((range(first, len(gates)), name))
    for _, _, _, target in moves:
        if target in driver or target in netlist.inputs or target in expressions:
            continue
        first = len(gates)
        try:
            outputs.append(cover(parse(target), gates, named=made))
            groups.append(range(first, len(gates)))
        except ValueError as error:
            sys.exit(f"eco_spares: {error}")
        expressions.append(target)

    def written_out(text):
        tokens = TOKENS.findall(text)
        words = []
        for index, token in enumerate(tokens):
            if token == "buf" and index + 1 < len(tokens) and tokens[index + 1] == "(":
                continue
            words.append("(" + written_out(dict(named)[token]) + ")" if token in dict(named) else token)
        return " ".join(words)
    prove_cover([written_out(text) for text in expressions], outputs, gates, folder, args.yosys)
    inputs = sorted({net for text in expressions for net in expression_nets(written_out(text))})
    print(f"eco_spares: {len(expressions)} expressions over {len(inputs)} routed nets, {len(gates)} spare gates")

    # Spares free to take a gate: every input on the group's tie net
    free = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        if not name.startswith("spare_g") or cell not in list(GATES.values()) + [MUX]:
            continue
        nets = {pins[pin][0] for pin in library[cell]["inputs"] if pin in pins}
        if all(net.endswith("_lo") and driver.get(net, ("",))[0].endswith("_tie") for net in nets):
            free[cell].append(name)

    def place(name):
        _, x, y = places[name]
        return x / units, y / units

    # Names of the patch's nets in the layout
    net_of, new_nets, cells = {}, [], []
    for kind, inputs_of, output in gates:
        name = f"{args.prefix}_net_{len(new_nets) + 1}"
        net_of[output] = name
        new_nets.append(name)
        master = GATES[kind]
        pin = "Y" if kind in ("nand", "nor", "inv") else "X"
        cells.append((master, dict(inputs_of, **{pin: output})))
    targets = []
    for instance, pin, old_net, target in moves:
        if target in driver or target in netlist.inputs:
            targets.append(target)
            continue
        output = outputs[expressions.index(target)]
        if output not in net_of:
            sys.exit(f"eco_spares: expression {target} is a routed net; name the net in the rectification")
        targets.append(net_of[output])

    # The gates of each expression take free spares of their kinds together, the set with the
    # least wire of the nearest few candidates, with every spare within reach of each pin that it
    # joins: the drivers of its inputs, the pins that it drives, and the expression's other gates.
    fixed = collections.defaultdict(list)
    for (instance, pin, old_net, target), net in zip(moves, targets):
        fixed[net].append(place(instance))
    weak = set()
    for kind, inputs_of, output in gates:
        for net in inputs_of.values():
            source = driver.get(net)
            if source and source[0] in places:
                fixed[net].append(place(source[0]))
                if re.search(r"_[01]$", netlist.instances[source[0]][0]):
                    weak.add(place(source[0]))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # The expressions take their spares one after another, in the order of least total cost over
    # every order (a handful of expressions), so that one does not take the spares beside the
    # weak drivers that another needs more.
    def assign(order):
        used, chosen, total = set(), {}, 0.0
        fixed_now = {net: list(points) for net, points in fixed.items()}
        for index in [("named", each) for each in range(len(leading))] + list(order):
            group = leading[index[1]][0] if isinstance(index, tuple) else groups[index]
            result = place_group(group, used, fixed_now)
            if result is None:
                return None, index
            cost, combination, at, pins_of, links = result
            total += cost
            for position, spare in zip(group, combination):
                used.add(spare)
                reach = max([distance(at[position], point) for point in pins_of[position]] +
                            [distance(at[a], at[b]) for a, b in links if position in (a, b)])
                chosen[position] = (0, spare, reach)
            # A named net's driver is a fixed pin of the expressions that read it.
            if isinstance(index, tuple):
                output = made[leading[index[1]][1]]
                position = next(each for each in group if gates[each][2] == output)
                fixed_now.setdefault(net_of[output], []).append(at[position])
        return (total, chosen), None

    def place_group(group, used, fixed):
        own = {gates[position][2]: position for position in group}
        pins_of, links, candidates = {}, [], []
        for position in group:
            master, pins = cells[position]
            points = [point for net in pins.values() if net not in own or own[net] == position
                      for point in fixed.get(net_of.get(net, net), [])]
            for net in pins.values():
                if net in own and own[net] != position:
                    links.append((position, own[net]))
            pins_of[position] = points
            middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            ranked = sorted((distance(place(spare), middle), spare) for kind in [master] + STAND_INS.get(master, [])
                            for spare in free.get(kind, []) if spare not in used)
            candidates.append([spare for _, spare in ranked[:7]])
        best = None
        count = sum(len(pins_of[position]) for position in group)
        for combination in itertools.product(*candidates):
            if len(set(combination)) != len(combination):
                continue
            at = dict(zip(group, (place(spare) for spare in combination)))
            lengths = [distance(at[position], point) for position in group for point in pins_of[position]]
            lengths += [distance(at[a], at[b]) for a, b in links]
            # The wire to the release's pins counts three times against once between new gates,
            # since the release's drivers are as weak as size 1 and the spares are size 2.
            cost = 3 * sum(lengths[:count]) + sum(lengths[count:])
            # A weak driver feeds only a spare close to it, since its slew grows with the wire.
            if any(point in weak and distance(at[position], point) > args.weak_reach
                   for position in group for point in pins_of[position]):
                continue
            if max(lengths) <= args.reach and (best is None or cost < best[0]):
                best = (cost, combination, at, pins_of, links)
        return best

    best, failed = None, None
    for order in itertools.permutations(range(len(groups))):
        result, stop = assign(order)
        if result is None:
            failed = failed if failed is not None else stop
            continue
        if best is None or result[0] < best[0]:
            best = result
    if best is None and isinstance(failed, tuple):
        sys.exit(f"eco_spares: no free spares within reach for the named net {leading[failed[1]][1]}")
    if best is None:
        group = groups[failed]
        pins_of = {}
        own = {gates[position][2]: position for position in group}
        for position in group:
            pins_of[position] = [point for net in cells[position][1].values() if net not in own or own[net] == position
                                 for point in fixed.get(net_of.get(net, net), [])]

        # The gate whose nearest free spare is farthest from its own pins is named.
        def nearest(position):
            master = cells[position][0]
            options = [(max(distance(place(spare), point) for point in pins_of[position]), spare)
                       for kind in [master] + STAND_INS.get(master, []) for spare in free.get(kind, [])]
            return min(options) if options else (math.inf, "none")
        position = max(group, key=lambda each: nearest(each)[0])
        far, spare = nearest(position)
        master = gates[position][0].upper()
        if far <= args.reach:
            sys.exit(f"eco_spares: no set of free spares keeps the {len(group)} gates of expression "
                     f"{expressions[failed]} within {args.reach:.0f} um of their pins and of each other; "
                     f"gate {position + 1} ({master} driving {net_of[gates[position][2]]}) has its nearest free "
                     f"{master}, {spare}, {far:.0f} um from its farthest pin")
        sys.exit(f"eco_spares: no free spares within {args.reach:.0f} um of every pin for gate {position + 1} "
                 f"({master} driving {net_of[gates[position][2]]}, expression {expressions[failed]}); "
                 f"the nearest free {master} is {spare}, {far:.0f} um from its farthest pin")
    chosen = best[1]
    print(f"eco_spares: spares chosen for a weighted wire of {best[0]:.0f} um")

    # Edit
    touched = set()
    with open(args.edit, "w") as edit:
        edit.write("# Generated by flow/eco_spares.py from the rectification; do not edit.\n")
        edit.write("set block [ord::get_db_block]\n")
        edit.write("proc eco_net {name} {\n    set net [[ord::get_db_block] findNet $name]\n"
                   "    if {$net eq \"NULL\"} { error \"eco: net $name not found\" }\n    return $net\n}\n")
        edit.write("proc eco_pin {inst pin} {\n    set instance [[ord::get_db_block] findInst $inst]\n"
                   "    if {$instance eq \"NULL\"} { error \"eco: instance $inst not found\" }\n"
                   "    set iterm [$instance findITerm $pin]\n"
                   "    if {$iterm eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }\n    return $iterm\n}\n")
        for net in new_nets:
            edit.write(f"odb::dbNet_create $block {eco_cones.tcl_name(net)}\n")
        # Spares are kept from the layout tool's repairs by dont_touch, which also bars this
        # edit: it is lifted for the edit and set again after it.
        spares = sorted(chosen[position][1] for position in range(len(cells)))
        edit.write("set spares {" + " ".join(eco_cones.tcl_name(name) for name in spares) + "}\n")
        edit.write("set held {}\nforeach name $spares {\n    set inst [$block findInst $name]\n"
                   "    if {[$inst isDoNotTouch]} { lappend held $inst; $inst setDoNotTouch 0 }\n"
                   "    foreach iterm [$inst getITerms] {\n        set net [$iterm getNet]\n"
                   "        if {$net ne \"NULL\" && [$net isDoNotTouch]} { lappend held $net; $net setDoNotTouch 0 }\n"
                   "    }\n}\n")
        for position, (cell, pins) in enumerate(cells):
            spare = chosen[position][1]
            spare_pins = netlist.instances[spare][1]
            mapping = PIN_MAPS.get(netlist.instances[spare][0], {})
            for gate_pin, net in pins.items():
                pin = mapping.get(gate_pin, gate_pin)
                layout_net = net_of.get(net, net)
                if gate_pin not in library[cell]["outputs"]:
                    touched.add(spare_pins[pin][0])
                    edit.write(f"set iterm [eco_pin {eco_cones.tcl_name(spare)} {pin}]\n$iterm disconnect\n")
                touched.add(layout_net)
                edit.write(f"[eco_pin {eco_cones.tcl_name(spare)} {pin}] connect [eco_net {eco_cones.tcl_name(layout_net)}]\n")
        for (instance, pin, old_net, _), target in zip(moves, targets):
            touched |= {old_net, target}
            edit.write(f"set iterm [eco_pin {eco_cones.tcl_name(instance)} {pin}]\n$iterm disconnect\n"
                       f"$iterm connect [eco_net {eco_cones.tcl_name(target)}]\n")
        edit.write("foreach object $held {\n    $object setDoNotTouch 1\n}\n")
    with open(args.touched, "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(touched)))

    report = {"pins_moved": len(moves), "spare_gates": [], "next_state_pins": sum(1 for t in targets if t in driver),
              "reach_um": args.reach}
    for position, (cell, pins) in enumerate(cells):
        cost, spare, reach = chosen[position]
        x, y = place(spare)
        report["spare_gates"].append({
            "spare": spare, "function": cell.split("__")[-1].split("_")[0],
            "cell": netlist.instances[spare][0].split("__")[-1], "at_um": [round(x, 1), round(y, 1)],
            "farthest_pin_um": round(reach, 1),
            "pins": {pin: net_of.get(net, net) for pin, net in pins.items()}})
        print(f"eco_spares: {spare:<22} {cell.split('__')[-1].split('_')[0]:<5} on {netlist.instances[spare][0].split('__')[-1]:<8} "
              f"at {x:7.1f} {y:7.1f} um, farthest pin {reach:6.1f} um")
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco_spares: {len(moves)} pins moved, {len(cells)} spare gates used, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
