#!/usr/bin/env python3
"""Metal-only patch of changed registers' cones: pin moves first, then spare gates."""

import argparse
import gzip
import json
import os
import re
import shlex
import subprocess
import sys

import cone as netlists

MAX_INPUTS = 20


# CELL FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions.setdefault(name, pins)
    return functions


def evaluate(expression, values, full):
    """Liberty expression over bit-parallel values (Python ints, `full` = all ones)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return full & ~primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced {expression}")
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"unknown input {token} in {expression}")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"unread tokens in {expression}")
    return result


# CONE EVALUATION
def variable_tables(names):
    count = len(names)
    if count > MAX_INPUTS:
        raise ValueError(f"{count} cone inputs, more than {MAX_INPUTS}")
    size = 1 << count
    full = (1 << size) - 1
    tables = {}
    for index, name in enumerate(names):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        value = 0
        for start in range(0, size, period):
            value |= pattern << start
        tables[name] = value & full
    return tables, full


def cone_value(cells, functions, cone, target, inputs, full, moves=None):
    """Value of `target` with cone cells evaluated from `inputs`; `moves` rewires pins."""
    moves = moves or {}
    values = dict(inputs)
    order = topological(cells, cone, moves)
    for name in order:
        master, pins = cells[name]
        if master not in functions:
            raise ValueError(f"no function for {master} ({name})")
        local = {}
        for pin, net in pins.items():
            if pin in netlists.OUTPUT_PINS:
                continue
            net = moves.get((name, pin), net)
            if net not in values:
                raise ValueError(f"net {net} at {name}/{pin} has no value")
            local[pin] = values[net]
        for pin, function in functions[master].items():
            if pin in pins:
                values[pins[pin]] = evaluate(function, local, full)
    if target not in values:
        raise ValueError(f"net {target} has no value")
    return values[target]


def cone_values(cells, functions, cone, inputs, full):
    """Every net's value in a cone, its inputs included."""
    values = dict(inputs)
    for name in topological(cells, cone, {}):
        master, pins = cells[name]
        local = {pin: values[net] for pin, net in pins.items() if pin not in netlists.OUTPUT_PINS}
        for pin, function in functions[master].items():
            if pin in pins:
                values[pins[pin]] = evaluate(function, local, full)
    return values


def topological(cells, cone, moves):
    members = set(cone)
    produced = {}
    for name in cone:
        for pin, net in cells[name][1].items():
            if pin in netlists.OUTPUT_PINS:
                produced[net] = name
    order = []
    state = {}

    def visit(name, path):
        if state.get(name) == 2:
            return
        if state.get(name) == 1:
            raise LoopError(name)
        state[name] = 1
        for pin, net in cells[name][1].items():
            if pin in netlists.OUTPUT_PINS:
                continue
            net = moves.get((name, pin), net)
            if net in produced and produced[net] in members:
                visit(produced[net], path)
        state[name] = 2
        order.append(name)

    for name in sorted(cone):
        visit(name, [])
    return order


class LoopError(ValueError):
    pass


# PLACEMENT
def read_placement(path):
    places = {}
    scale = 1000
    with open(path) as handle:
        for line in handle:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = int(units.group(1))
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
            if line.startswith("END COMPONENTS"):
                break
    return places


def distance(places, first, second):
    (x1, y1), (x2, y2) = places[first], places[second]
    return abs(x1 - x2) + abs(y1 - y2)


# PIN MOVES
def pin_moves(frozen, functions, register, new_table, inputs, full, places):
    """Single input pins of the frozen cone that, moved to another net, give the new function."""
    drivers, loads = netlists.drivers_and_loads(frozen)
    cone, _ = netlists.fan_in_cone(frozen, set(), drivers, register)
    d_net = frozen[register][1]["D"]
    cone_set = set(cone)
    candidates = set(inputs)
    for name in cone:
        for pin, net in frozen[name][1].items():
            candidates.add(net)
    found = []
    for name in sorted(cone):
        if not only_feeds(frozen, loads, name, cone_set, register):
            continue
        for pin, net in sorted(frozen[name][1].items()):
            if pin in netlists.OUTPUT_PINS:
                continue
            for other in sorted(candidates):
                if other == net:
                    continue
                try:
                    value = cone_value(frozen, functions, cone, d_net, inputs, full, {(name, pin): other})
                except LoopError:
                    continue
                if value == new_table:
                    found.append((nearest(frozen, drivers, loads, places, name, other), name, pin, net, other))
    found.sort()
    return found


def only_feeds(cells, loads, name, cone_set, register):
    """True if the cell's outputs reach nothing but the cone and the register's D."""
    pending = [name]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for pin, net in cells[current][1].items():
            if pin not in netlists.OUTPUT_PINS:
                continue
            for load, load_pin in loads.get(net, []):
                if load == register and load_pin == "D":
                    continue
                if load not in cone_set:
                    return False
                pending.append(load)
    return True


def nearest(cells, drivers, loads, places, name, net):
    ends = [cell for cell, _ in loads.get(net, [])]
    if net in drivers:
        ends.append(drivers[net][0])
    ends = [cell for cell in ends if cell != name and cell in places]
    if not ends or name not in places:
        return float("inf")
    return min(distance(places, name, cell) for cell in ends)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Patch changed registers' cones without new cells where a pin move serves.")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--frozen", required=True, help="the frozen routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the frozen routed DEF, for cell places")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries that give the cells' functions")
    parser.add_argument("--register", action="append", required=True, help="changed register (RTL name)")
    parser.add_argument("--out", required=True, help="patch to write, as JSON")
    parser.add_argument("--tcl", required=True, help="the same patch as Tcl lists, for the layout stage")
    parser.add_argument("--mapper", help="command that maps a cone onto the spare masters (-cone FILE -out FILE)")
    parser.add_argument("--spare-masters", nargs="*", default=[], help="masters of the spare cells")
    parser.add_argument("--spare-pattern", default=r"^spare_(\d+)_\w+$", help="spare instance names")
    parser.add_argument("--spare-tie", default="spare_{}_low", help="tie net of a spare cluster")
    parser.add_argument("--spares-only", action="store_true", help="skip the pin moves, as a trial of the spare map")
    parser.add_argument("--work", default="build/eco_map", help="folder for the mapper's files")
    args = parser.parse_args()
    try:
        new, new_ports = netlists.read_netlist(args.new)
        frozen, _ = netlists.read_netlist(args.frozen)
        functions = read_functions(args.liberty)
        places = read_placement(args.def_file)
        patch = {"source": args.new, "registers": [], "moves": [], "spares": [], "unloaded": []}
        for register in args.register:
            patch["registers"].append(plan_register(new, new_ports, frozen, functions, places, register, patch, args))
    except (ValueError, KeyError, OSError) as error:
        print(f"rewire: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by flow/eco/rewire.py from {args.new}; not edited by hand.\n")
        handle.write("set eco_moves {\n")
        for move in patch["moves"]:
            handle.write("  {%s %s %s %s}\n" % (move["cell"], move["pin"], move["from"], move["to"]))
        handle.write("}\n")
        handle.write("set eco_unloaded {%s}\n" % " ".join(patch["unloaded"]))
        handle.write("set eco_spares {\n")
        for spare in patch["spares"]:
            handle.write("  {%s %s %s}\n" % (spare["cell"], spare["output_pin"], spare["output"]))
        handle.write("}\n")
    for spare in patch["spares"]:
        print(f"rewire: spare {spare['cell']} ({spare['master']}) drives {spare['output']}, "
              f"{spare['distance_um']:.2f} um from its drivers and loads")
    for move in patch["moves"]:
        print(f"rewire: {move['cell']}/{move['pin']} from {move['from']} to {move['to']} ({move['distance_um']:.2f} um)")
    for name in patch["unloaded"]:
        print(f"rewire: {name} ({frozen[name][0]}) stays in place with its output unloaded")
    print(f"rewire: {len(patch['moves'])} pin moves, {len(patch['spares'])} spare gates, "
          f"{len(patch['unloaded'])} gates left unloaded -> {args.out}")
    return 0


def plan_register(new, new_ports, frozen, functions, places, register, patch, options):
    new_register = netlists.find_register(new, register)
    frozen_register = netlists.find_register(frozen, register)
    new_drivers, _ = netlists.drivers_and_loads(new)
    new_cone, new_boundary = netlists.fan_in_cone(new, new_ports, new_drivers, new_register)
    frozen_drivers, _ = netlists.drivers_and_loads(frozen)
    frozen_cone, frozen_boundary = netlists.fan_in_cone(frozen, set(), frozen_drivers, frozen_register)

    # Cone inputs are registers' outputs, named by register and pin in both.
    renamed = {}
    for net, where in new_boundary.items():
        if where[0] != "register":
            raise ValueError(f"cone of {register} reaches port {net}")
        cell = netlists.find_register(frozen, where[1].split("$")[0]) if where[1] not in frozen else where[1]
        if where[2] not in frozen[cell][1]:
            raise ValueError(f"{cell} has no {where[2]} in the frozen netlist")
        renamed[net] = frozen[cell][1][where[2]]
    names = sorted(set(renamed.values()) | set(frozen_boundary))
    inputs, full = variable_tables(names)
    new_inputs = {net: inputs[renamed[net]] for net in renamed}
    new_table = cone_value(new, functions, new_cone, new[new_register][1]["D"], new_inputs, full)
    old_table = cone_value(frozen, functions, frozen_cone, frozen[frozen_register][1]["D"], inputs, full)
    summary = {"register": frozen_register, "inputs": len(names), "new_cone_cells": len(new_cone),
               "frozen_cone_cells": len(frozen_cone), "differing_patterns": bin(new_table ^ old_table).count("1"),
               "patterns": 1 << len(names)}
    if new_table == old_table:
        raise ValueError(f"{register}: the new cone computes the frozen one's function, so there is nothing to change "
                         f"(is {options.new if hasattr(options, 'new') else 'the new netlist'} synthesized from the changed RTL?)")

    moves = [] if options.spares_only else pin_moves(frozen, functions, frozen_register, new_table, inputs, full, places)
    summary["pin_move_solutions"] = len(moves)
    if moves:
        length, cell, pin, old_net, new_net = moves[0]
        patch["moves"].append({"cell": cell, "pin": pin, "from": old_net, "to": new_net, "distance_um": length,
                               "register": frozen_register})
        summary["result"] = f"pin move {cell}/{pin}"
        return summary
    if not options.mapper:
        raise ValueError(f"{register}: no single pin move gives the new function, and no mapper is given")
    values = cone_values(frozen, functions, frozen_cone, inputs, full)
    gates = spare_map(new, functions, new_cone, new[new_register][1]["D"], renamed, names, inputs, full, values,
                      options, frozen_register)
    assign_spares(gates, frozen, places, patch, frozen_register, options)
    summary["spare_gates"] = len(gates)
    summary["result"] = f"{len(gates)} spare gates"
    return summary


# SPARE MAP
# The new cone is written as assignments over the frozen cone's inputs and
# mapped onto the spare masters alone. A mapped net whose value an existing
# net already has is taken from that net, and only the gates that remain are
# built from spares.
def verilog_expression(expression, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\S", expression)
    out = []
    previous_ends_operand = False
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous_ends_operand and starts_operand:
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix complement in {expression} is not handled")
        out.append({"!": "~", "*": "&", "+": "|"}.get(token, names.get(token, token)))
        previous_ends_operand = token == ")" or bool(re.match(r"[A-Za-z_01]", token))
    return " ".join(out)


def spare_map(new, functions, cone, d_net, renamed, names, inputs, full, frozen_values, options, register):
    identifiers = {net: f"in_{index}" for index, net in enumerate(names)}
    local = {}
    lines = []
    for net, frozen_net in renamed.items():
        local[net] = identifiers[frozen_net]
    for name in topological(new, cone, {}):
        master, pins = new[name]
        pin_names = {pin: local[net] for pin, net in pins.items() if pin not in netlists.OUTPUT_PINS}
        for pin, function in functions[master].items():
            if pin in pins:
                local[pins[pin]] = f"w_{len(local)}"
                lines.append(f"  wire {local[pins[pin]]};\n  assign {local[pins[pin]]} = "
                             f"{verilog_expression(function, pin_names)};\n")
    ports = ", ".join(f"input {identifiers[net]}" for net in names)
    text = f"module eco_cone ({ports}, output d);\n" + "".join(lines) + f"  assign d = {local[d_net]};\nendmodule\n"
    os.makedirs(options.work, exist_ok=True)
    cone_path = os.path.join(options.work, "cone.v")
    mapped_path = os.path.join(options.work, "mapped.v")
    with open(cone_path, "w") as handle:
        handle.write(text)
    command = shlex.split(options.mapper) + ["-cone", cone_path, "-out", mapped_path]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(options.work, "mapper.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(mapped_path):
        raise ValueError(f"the mapper failed (see {options.work}/mapper.log)")
    mapped, aliases = read_mapped(mapped_path)
    for master, _ in mapped.values():
        if master not in options.spare_masters:
            raise ValueError(f"the mapper used {master}, which is no spare master")

    # Values of the mapped nets, and the existing nets that already carry them.
    mapped_inputs = {f"in_{index}": inputs[net] for index, net in enumerate(names)}
    order = topological(mapped, list(mapped), {})
    values = dict(mapped_inputs)
    for name in order:
        master, pins = mapped[name]
        local_values = {pin: values[resolve(net, aliases)] for pin, net in pins.items() if pin not in netlists.OUTPUT_PINS}
        for pin, function in functions[master].items():
            if pin in pins:
                values[pins[pin]] = evaluate(function, local_values, full)
    existing = {}
    for net, value in frozen_values.items():
        existing.setdefault(value, net)
    output = resolve("d", aliases)
    if values[output] != new_cone_value(new, functions, cone, d_net, renamed, inputs, full):
        raise ValueError("the mapped cone differs from the new cone")

    # Gates that no existing net replaces, from the output back.
    drivers = {}
    for name, (master, pins) in mapped.items():
        for pin, net in pins.items():
            if pin in netlists.OUTPUT_PINS:
                drivers[net] = name
    gates = []
    net_of = {}

    def source(net):
        net = resolve(net, aliases)
        if net in mapped_inputs:
            return ("existing", names[int(net.split("_")[1])])
        if values[net] in existing:
            return ("existing", existing[values[net]])
        if net not in net_of:
            build(drivers[net])
        return ("new", net_of[net])

    def build(name):
        master, pins = mapped[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin not in netlists.OUTPUT_PINS:
                connections[pin] = source(net)
        output_pin = next(pin for pin in pins if pin in netlists.OUTPUT_PINS)
        net_of[pins[output_pin]] = f"eco_net_{len(net_of)}"
        gates.append({"gate": name, "master": master, "inputs": connections, "output_pin": output_pin,
                      "output": net_of[pins[output_pin]]})

    result = source("d")
    if result[0] == "existing":
        gates.append({"gate": None, "existing": result[1]})
    return gates


def new_cone_value(new, functions, cone, d_net, renamed, inputs, full):
    return cone_value(new, functions, cone, d_net, {net: inputs[renamed[net]] for net in renamed}, full)


def read_mapped(path):
    text = open(path).read()
    aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    stripped = re.sub(r"assign\s+[^;]*;", "", text)
    scratch = path + ".cells.v"
    with open(scratch, "w") as handle:
        handle.write(stripped)
    cells, _ = netlists.read_netlist(scratch)
    return cells, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# SPARE ASSIGNMENT
# Each new gate takes the free spare of its master nearest to the cells that
# drive its inputs and to the register or spares that read its output.
def free_spares(frozen, options):
    spares = {}
    loads = {}
    for name, (master, pins) in frozen.items():
        for pin, net in pins.items():
            if pin not in netlists.OUTPUT_PINS and pin != "SI":
                loads[net] = loads.get(net, 0) + 1
    for name, (master, pins) in frozen.items():
        match = re.match(options.spare_pattern, name)
        if not match or master not in options.spare_masters:
            continue
        tie = options.spare_tie.format(match.group(1))
        inputs = [net for pin, net in pins.items() if pin not in netlists.OUTPUT_PINS]
        outputs = [net for pin, net in pins.items() if pin in netlists.OUTPUT_PINS]
        if all(net == tie for net in inputs) and not any(loads.get(net) for net in outputs):
            spares.setdefault(master, []).append((name, tie))
    return spares


def unloaded_after(frozen, register):
    """Gates of the old cone that the register's new D input leaves without loads, stay and are listed."""
    drivers, loads = netlists.drivers_and_loads(frozen)
    gone = {(register, "D")}
    unloaded = []
    pending = [frozen[register][1]["D"]]
    while pending:
        net = pending.pop()
        if any(load not in gone for load in loads.get(net, [])) or net not in drivers:
            continue
        name = drivers[net][0]
        master, pins = frozen[name]
        if netlists.SEQUENTIAL.match(master) or name in unloaded:
            continue
        outputs = [other for pin, other in pins.items() if pin in netlists.OUTPUT_PINS]
        if any(load not in gone for other in outputs for load in loads.get(other, [])):
            continue
        unloaded.append(name)
        for pin, other in pins.items():
            if pin not in netlists.OUTPUT_PINS:
                gone.add((name, pin))
                pending.append(other)
    return sorted(unloaded)


def assign_spares(gates, frozen, places, patch, register, options):
    drivers, _ = netlists.drivers_and_loads(frozen)
    patch["unloaded"] += unloaded_after(frozen, register)
    if len(gates) == 1 and gates[0]["gate"] is None:
        patch["moves"].append({"cell": register, "pin": "D", "from": frozen[register][1]["D"],
                               "to": gates[0]["existing"], "distance_um": 0.0, "register": register})
        return
    spares = free_spares(frozen, options)
    placed = {}
    for gate in gates:
        anchors = []
        for kind, net in gate["inputs"].values():
            if kind == "existing" and net in drivers and drivers[net][0] in places:
                anchors.append(places[drivers[net][0]])
            elif kind == "new":
                anchors.append(placed[net])
        if gate is gates[-1]:
            anchors.append(places[register])
        if not anchors:
            anchors.append(places[register])
        x = sum(point[0] for point in anchors) / len(anchors)
        y = sum(point[1] for point in anchors) / len(anchors)
        candidates = spares.get(gate["master"], [])
        if not candidates:
            raise ValueError(f"no free spare {gate['master']} is left")
        best = min(candidates, key=lambda item: (abs(places[item[0]][0] - x) + abs(places[item[0]][1] - y), item[0]))
        candidates.remove(best)
        spare, tie = best
        placed[gate["output"]] = places[spare]
        gate["cell"] = spare
        patch["spares"].append({"cell": spare, "master": gate["master"], "output_pin": gate["output_pin"],
                                "output": gate["output"], "distance_um": abs(places[spare][0] - x) + abs(places[spare][1] - y)})
        for pin, (kind, net) in sorted(gate["inputs"].items()):
            patch["moves"].append({"cell": spare, "pin": pin, "from": tie, "to": net, "distance_um": 0.0,
                                   "register": register})
    patch["moves"].append({"cell": register, "pin": "D", "from": frozen[register][1]["D"], "to": gates[-1]["output"],
                           "distance_um": 0.0, "register": register})


if __name__ == "__main__":
    sys.exit(main())
