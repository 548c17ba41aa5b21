#!/usr/bin/env python3
"""Metal-only patch of changed registers' cones: pin moves first, then spare gates."""

import argparse
import gzip
import itertools
import json
import re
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
    args = parser.parse_args()
    try:
        new, new_ports = netlists.read_netlist(args.new)
        frozen, _ = netlists.read_netlist(args.frozen)
        functions = read_functions(args.liberty)
        places = read_placement(args.def_file)
        patch = {"source": args.new, "registers": [], "moves": [], "spares": [], "unloaded": []}
        for register in args.register:
            patch["registers"].append(plan_register(new, new_ports, frozen, functions, places, register, patch))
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
        handle.write("set eco_spares {%s}\n" % " ".join(spare["cell"] for spare in patch["spares"]))
    for move in patch["moves"]:
        print(f"rewire: {move['cell']}/{move['pin']} from {move['from']} to {move['to']} ({move['distance_um']:.2f} um)")
    print(f"rewire: {len(patch['moves'])} pin moves, {len(patch['spares'])} spare gates, "
          f"{len(patch['unloaded'])} gates left unloaded -> {args.out}")
    return 0


def plan_register(new, new_ports, frozen, functions, places, register, patch):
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
        summary["result"] = "unchanged"
        return summary

    moves = pin_moves(frozen, functions, frozen_register, new_table, inputs, full, places)
    summary["pin_move_solutions"] = len(moves)
    if moves:
        length, cell, pin, old_net, new_net = moves[0]
        patch["moves"].append({"cell": cell, "pin": pin, "from": old_net, "to": new_net, "distance_um": length,
                               "register": frozen_register})
        summary["result"] = f"pin move {cell}/{pin}"
        return summary
    raise ValueError(f"{register}: no single pin move gives the new function; the spare map is needed")


if __name__ == "__main__":
    sys.exit(main())
