#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
REGISTER = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FILL_AND_TAP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clone_clk)")
SPARE_NAME = re.compile(r"^spare_")
OWN = "own logic"
CLOCK_TREE = "clock tree"
FILL = "fill and tap"
SPARES = "spare cells"


class InputError(Exception):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY
# Only cell areas and pin directions are read. Groups are tracked by their
# braces, so a bus keeps the direction that its own group states.
def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\)]+?)\"?\s*\)\s*\{")
    for path in paths:
        stack = []
        cell = None
        with opened(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = {"area": None, "directions": {}}
                        cells.setdefault(name, cell)
                    stack.append((kind, name))
                    line = line[match.end():]
                elif "{" in line:
                    stack.append(("other", None))
                    line = line[line.index("{") + 1:]
                if stack and stack[-1][0] == "cell" and len(stack) >= 2:
                    area = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                    if area and cell["area"] is None:
                        cell["area"] = float(area.group(1))
                if stack and stack[-1][0] in ("pin", "bus"):
                    direction = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if direction:
                        cell["directions"][stack[-1][1]] = direction.group(1)
                for _ in range(line.count("}")):
                    if not stack:
                        raise InputError(f"{path}: unbalanced braces")
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
        if stack:
            raise InputError(f"{path}: unbalanced braces at the end")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise InputError(f"Liberty cell {name} has no area")
    if not cells:
        raise InputError("no Liberty cells read")
    return cells


# Physical cells that Liberty leaves out (fill and tap) take their area from LEF.
def read_lef_areas(paths, cells):
    for path in paths:
        with opened(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S | re.M):
            if name not in cells:
                cells[name] = {"area": float(width) * float(height), "directions": {}}


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(body):
    current = []
    escaped = False
    for character in body:
        if escaped:
            escaped = not character.isspace()
            current.append(character)
        elif character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        raise InputError(f"text after the last statement: {''.join(current).strip()[:80]}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> direction
        self.widths = {}      # name -> (msb, lsb)
        self.cells = {}       # instance -> (master, {pin: [nets]})
        self.aliases = []


def expand(expression, module, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise InputError(f"{where}: unread concatenation {expression[:80]}")
        nets = []
        for part in split_top_level(expression[1:-1]):
            nets.extend(expand(part, module, where))
        return nets
    constant = re.fullmatch(r"(\d+)'[bB]([01xz_]+)", expression)
    if constant:
        bits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return [f"1'b{bit}" for bit in bits]
    match = re.fullmatch(r"(" + IDENTIFIER + r")\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not match:
        raise InputError(f"{where}: unread connection {expression[:80]}")
    name, high, low = plain(match.group(1)), match.group(2), match.group(3)
    if high is None:
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def split_top_level(text):
    parts, depth, current, escaped = [], 0, [], False
    for character in text:
        if escaped:
            escaped = not character.isspace()
        elif character == "\\":
            escaped = True
        elif character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def read_netlist(path):
    with opened(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(plain(match.group(1)))
        where = f"{path}: module {module.name}"
        for statement in statements(match.group(3)):
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                declaration = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                if not declaration:
                    raise InputError(f"{where}: unread declaration {statement[:80]}")
                kind, msb, lsb, names = declaration.groups()
                for name in split_top_level(names):
                    if not re.fullmatch(r"\s*" + IDENTIFIER + r"\s*", name):
                        raise InputError(f"{where}: unread declaration {statement[:80]}")
                    name = plain(name)
                    if msb is not None:
                        module.widths[name] = (int(msb), int(lsb))
                    if kind in ("input", "output", "inout"):
                        module.ports[name] = kind
                continue
            if word == "assign":
                assignment = re.fullmatch(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
                if not assignment:
                    raise InputError(f"{where}: unread assignment {statement[:80]}")
                left = expand(assignment.group(1), module, where)
                right = expand(assignment.group(2), module, where)
                if len(left) != len(right):
                    raise InputError(f"{where}: assignment of unequal widths {statement[:80]}")
                module.aliases.extend(zip(left, right))
                continue
            instance = re.fullmatch(r"(" + IDENTIFIER + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)",
                                    statement, re.S)
            if not instance:
                raise InputError(f"{where}: unread statement {statement[:80]}")
            master, name, connections = plain(instance.group(1)), plain(instance.group(2)), instance.group(3)
            pins = {}
            for part in split_top_level(connections):
                connection = re.fullmatch(r"\s*\.(" + IDENTIFIER + r")\s*\((.*)\)\s*", part, re.S)
                if not connection:
                    raise InputError(f"{where}: instance {name}: unread connection {part.strip()[:80]}")
                pins[plain(connection.group(1))] = expand(connection.group(2), module, f"{where}: {name}")
            if name in module.cells:
                raise InputError(f"{where}: instance {name} twice")
            module.cells[name] = (master, pins)
        modules[module.name] = module
    if not modules:
        raise InputError(f"{path}: no module read")
    leftover = re.sub(r"\bmodule\s+.*?\bendmodule\b", " ", text, flags=re.S).strip()
    if leftover:
        raise InputError(f"{path}: text outside the modules: {leftover[:80]}")
    return modules


# UNITS
def unit_of(name, units):
    head = name.split(".", 1)[0].split("/", 1)[0]
    return head if head in units else OWN


# A register array by its RTL name, with indices and the mapped suffix taken
# off, and a clock gate by the array that it serves.
def register_group(name, units):
    if unit_of(name, units) == OWN and not re.search(r"\$_", name):
        return OWN
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"(\.u_gate)?\.u_icg$", ".gate", name)


def standard_cell(master, liberty):
    return master in liberty and master.split("_ASAP7")[0] != master


class Figures:
    def __init__(self):
        self.cells = collections.Counter()
        self.registers = collections.Counter()
        self.area = collections.Counter()
        self.macros = collections.Counter()
        self.macro_area = collections.Counter()
        self.power = collections.Counter()
        self.register_power = collections.Counter()
        self.macro_power = collections.Counter()

    def add(self, unit, master, liberty, share=1.0, power=0.0):
        area = share * liberty[master]["area"] if master in liberty else 0.0
        if standard_cell(master, liberty):
            self.cells[unit] += share
            self.area[unit] += area
            if REGISTER.match(master):
                self.registers[unit] += share
                self.register_power[unit] += share * power
        else:
            self.macros[unit] += share
            self.macro_area[unit] += area
            self.macro_power[unit] += share * power
        self.power[unit] += share * power

    def total(self, field):
        return sum(getattr(self, field).values())


# Cells under each first-level instance of the top, through every level below.
def hierarchical_figures(modules, top, liberty, units, boxes=()):
    if top not in modules:
        raise InputError(f"top {top} not among the netlist's modules")
    figures = Figures()
    leaves = {}

    def leaf_counts(name, trail=()):
        if name in leaves:
            return leaves[name]
        if name in trail:
            raise InputError(f"module {name} instantiates itself")
        counts = collections.Counter()
        for _instance, (master, _pins) in modules[name].cells.items():
            if master in modules:
                counts.update(leaf_counts(master, trail + (name,)))
            elif master in liberty:
                counts[master] += 1
            else:
                raise InputError(f"module {name}: cell {master} is neither a module nor in Liberty")
        leaves[name] = counts
        return counts

    for instance, (master, _pins) in modules[top].cells.items():
        if master in modules:
            unit = instance if instance in units else OWN
            for leaf, count in leaf_counts(master).items():
                for _ in range(count):
                    figures.add(unit, leaf, liberty)
        elif master in liberty or master in boxes:
            figures.add(OWN, master, liberty)
        else:
            raise InputError(f"top {top}: cell {master} of {instance} is neither a module nor in Liberty")
    return figures


# CONE ATTRIBUTION
# Registers, clock gates, macros and boxes belong to the unit of their path.
# A gate is shared among the owners of the pins that it drives, in proportion
# to the pins, and a gate that drives nothing takes the share of its drivers.
def cone_shares(module, liberty, boxes, units, categories, owner=None):
    owner = owner or (lambda name: unit_of(name, units))
    directions = {}
    for name, (master, _pins) in module.cells.items():
        if master in liberty:
            directions[name] = liberty[master]["directions"]
        elif master in boxes:
            directions[name] = boxes[master]
        else:
            raise InputError(f"cell {master} of {name} is not in Liberty nor a given box")

    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module.aliases:
        left, right = root(left), root(right)
        if left != right:
            alias[left] = right

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (master, pins) in module.cells.items():
        for pin, nets in pins.items():
            direction = directions[name].get(pin)
            if direction is None:
                raise InputError(f"cell {name} ({master}): pin {pin} has no direction")
            for net in nets:
                if net.startswith("1'b"):
                    continue
                if direction == "output":
                    drivers[root(net)].append(name)
                else:
                    loads[root(net)].append(name)
    for port, direction in module.ports.items():
        for net in expand(port, module, module.name):
            if direction == "output":
                loads[root(net)].append(None)
            else:
                drivers[root(net)].append(None)

    fixed = {}
    for name, (master, _pins) in module.cells.items():
        if name in categories:
            fixed[name] = {categories[name]: 1.0}
        elif SEQUENTIAL.match(master) or master in boxes or not standard_cell(master, liberty):
            fixed[name] = {owner(name): 1.0}
        elif unit_of(name, units) != OWN:
            fixed[name] = {owner(name): 1.0}

    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (master, pins) in module.cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if net.startswith("1'b"):
                    continue
                if directions[name][pin] == "output":
                    outputs[name].append(root(net))
                else:
                    inputs[name].append(root(net))

    shares = dict(fixed)
    state = {}
    for start in module.cells:
        if start in shares:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in shares:
                stack.pop()
                continue
            pending = [load for net in outputs[name] for load in loads[net]
                       if load is not None and load not in shares]
            if pending:
                if state.get(name) == "open":
                    raise InputError(f"combinational loop through {name}")
                state[name] = "open"
                stack.extend(pending)
                continue
            sinks = [load for net in outputs[name] for load in loads[net]]
            if sinks:
                shares[name] = mean([shares[load] if load is not None else {OWN: 1.0} for load in sinks])
            else:
                shares[name] = None
            state[name] = "done"
            stack.pop()

    # Gates that drive nothing: by fan-in, in as many rounds as it takes.
    idle = [name for name, share in shares.items() if share is None]
    for _ in range(len(idle) + 1):
        left = []
        for name in idle:
            sources = [driver for net in inputs[name] for driver in drivers[net]]
            known = [shares[driver] if driver is not None else {OWN: 1.0}
                     for driver in sources if driver is None or shares[driver] is not None]
            if sources and len(known) < len(sources):
                left.append(name)
                continue
            shares[name] = mean(known) if known else {OWN: 1.0}
        if len(left) == len(idle):
            for name in left:
                shares[name] = {OWN: 1.0}
            break
        idle = left
        if not idle:
            break
    return shares


def mean(vectors):
    total = collections.Counter()
    for vector in vectors:
        for unit, share in vector.items():
            total[unit] += share / len(vectors)
    return dict(total)


def cone_figures(module, liberty, boxes, units, categories, power=None, owner=None):
    shares = cone_shares(module, liberty, boxes, units, categories, owner)
    figures = Figures()
    for name, (master, _pins) in module.cells.items():
        for unit, share in shares[name].items():
            figures.add(unit, master, liberty, share, power[name] if power else 0.0)
    return figures


# POWER
def read_instances(path):
    power = {}
    with opened(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        masters = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                power[fields[0]] = float(fields[column])
            except ValueError:
                raise InputError(f"{path}:{number}: unread power {fields[column]!r}")
            masters[fields[0]] = fields[1]
    if not power:
        raise InputError(f"{path}: no instances")
    return power, masters


# REPORT
def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    return "\n".join(lines)


def order(units, *figure_sets):
    present = set(units)
    for figures in figure_sets:
        present |= set(figures.cells) | set(figures.macros) | set(figures.power)
    tail = [name for name in (OWN, CLOCK_TREE, SPARES, FILL) if name in present]
    return [unit for unit in units if unit in present] + tail


def check(failures, ok, text):
    print(f"{'pass' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def main():
    parser = argparse.ArgumentParser(description="Cells, registers, area and power of a design by unit.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF for fill and tap areas")
    parser.add_argument("--flat", required=True, help="flat synthesized netlist")
    parser.add_argument("--kept", help="netlist synthesized with the units kept")
    parser.add_argument("--grouped", help="netlist optimised flat and grouped into its modules")
    parser.add_argument("--box", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a black box and the netlist that gives its port directions")
    parser.add_argument("--routed", help="routed netlist")
    parser.add_argument("--instances", help="per-instance power of the routed netlist (instances.tsv)")
    parser.add_argument("--limits", help="limits with the stated macro power (power.macro_mw)")
    parser.add_argument("--report", help="whole-run report with the figures to meet")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="kept and grouped totals against the flat one, in percent of cells")
    parser.add_argument("--groups", type=int, default=40, help="register arrays listed by cone, largest first")
    parser.add_argument("--power-tolerance-mw", type=float, default=0.01)
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        failures = []
        liberty = read_liberty(args.liberty)
        read_lef_areas(args.lef, liberty)
        boxes = {}
        for item in args.box:
            name, _, path = item.partition("=")
            box_modules = read_netlist(path)
            if name not in box_modules:
                raise InputError(f"{path}: no module {name}")
            boxes[name] = box_modules[name].ports

        flat_modules = read_netlist(args.flat)
        if list(flat_modules) != [args.top]:
            raise InputError(f"{args.flat}: expected the single module {args.top}, read {', '.join(flat_modules)}")
        flat = flat_modules[args.top]

        kept = None
        if args.kept:
            kept_modules = read_netlist(args.kept)
            if args.top not in kept_modules:
                raise InputError(f"{args.kept}: no module {args.top}")
            units = sorted({name for name, (master, _pins) in kept_modules[args.top].cells.items()
                            if master not in liberty and master not in boxes})
            kept = hierarchical_figures(kept_modules, args.top, liberty, set(units), boxes)
        else:
            units = sorted({name.split(".", 1)[0] for name in flat.cells if name.startswith("u_") and "." in name})
        grouped = None
        if args.grouped:
            grouped = hierarchical_figures(read_netlist(args.grouped), args.top, liberty, set(units), boxes)
        cone = cone_figures(flat, liberty, boxes, units, {})

        # SYNTHESIS
        flat_cells = cone.total("cells")
        rows = []
        header = ["unit", "cells", "registers", "area um2", "macro area um2"]
        if kept:
            header += ["kept cells", "kept registers", "kept area um2"]
        if grouped:
            header += ["grouped cells", "grouped area um2"]
        for unit in order(units, cone, *(figures for figures in (kept, grouped) if figures)):
            row = [unit, f"{cone.cells[unit]:.0f}", f"{cone.registers[unit]:.0f}", f"{cone.area[unit]:.1f}",
                   f"{cone.macro_area[unit]:.1f}"]
            if kept:
                row += [f"{kept.cells[unit]:.0f}", f"{kept.registers[unit]:.0f}", f"{kept.area[unit]:.1f}"]
            if grouped:
                row += [f"{grouped.cells[unit]:.0f}", f"{grouped.area[unit]:.1f}"]
            rows.append(row)
        row = ["total", f"{flat_cells:.0f}", f"{cone.total('registers'):.0f}", f"{cone.total('area'):.1f}",
               f"{cone.total('macro_area'):.1f}"]
        if kept:
            row += [f"{kept.total('cells'):.0f}", f"{kept.total('registers'):.0f}", f"{kept.total('area'):.1f}"]
        if grouped:
            row += [f"{grouped.total('cells'):.0f}", f"{grouped.total('area'):.1f}"]
        rows.append(row)
        synthesis_table = table(rows, header)
        print(synthesis_table)
        print()

        counted = sum(1 for master, _pins in flat.cells.values() if standard_cell(master, liberty))
        check(failures, abs(flat_cells - counted) < 1e-6,
              f"cone shares of the flat netlist sum to its {counted} standard cells ({flat_cells:.3f})")
        for name, figures in (("kept", kept), ("grouped", grouped)):
            if figures is None:
                continue
            difference = figures.total("cells") - flat_cells
            percent = 100.0 * difference / flat_cells
            check(failures, abs(percent) <= args.tolerance,
                  f"{name} synthesis has {figures.total('cells'):.0f} cells, {difference:+.0f} ({percent:+.2f}%) "
                  f"against the flat {flat_cells:.0f}, within {args.tolerance:g}%")
            check(failures, abs(figures.total("registers") - cone.total("registers")) < 1e-6,
                  f"{name} synthesis has {figures.total('registers'):.0f} registers, "
                  f"the flat {cone.total('registers'):.0f}")
        if args.report:
            with opened(args.report) as handle:
                report = json.load(handle)
            for figure, value in (("synth_cells", counted), ("registers", cone.total("registers"))):
                stated = report.get("figures", {}).get(figure)
                check(failures, stated is not None and abs(stated - value) < 0.5,
                      f"flat netlist {figure} {value:.0f}, the run's {stated}")

        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "synthesis.txt"), "w") as handle:
            handle.write(synthesis_table + "\n")

        # REGISTER ARRAYS
        arrays = cone_figures(flat, liberty, boxes, units, {}, owner=lambda name: register_group(name, units))
        check(failures, abs(arrays.total("cells") - flat_cells) < 1e-6,
              f"cone shares by register array sum to the flat {flat_cells:.0f} cells")
        largest = sorted(arrays.cells, key=lambda name: -arrays.cells[name])[:args.groups]
        rows = [[name, f"{arrays.cells[name]:.0f}", f"{arrays.registers[name]:.0f}", f"{arrays.area[name]:.1f}"]
                for name in largest]
        with open(os.path.join(args.out, "arrays.txt"), "w") as handle:
            handle.write(table(rows, ["register array", "cells", "registers", "area um2"]) + "\n")

        # ROUTED
        if args.routed:
            routed_modules = read_netlist(args.routed)
            if list(routed_modules) != [args.top]:
                raise InputError(f"{args.routed}: expected the single module {args.top}")
            routed = routed_modules[args.top]
            categories = {}
            for name, (master, _pins) in routed.cells.items():
                if FILL_AND_TAP.match(master):
                    categories[name] = FILL
                elif CLOCK_TREE_NAME.match(name):
                    categories[name] = CLOCK_TREE
                elif SPARE_NAME.match(name):
                    categories[name] = SPARES
            power = None
            stated = collections.Counter()
            if args.instances:
                power, masters = read_instances(args.instances)
                fills = {name for name, master in masters.items() if FILL_AND_TAP.match(master)}
                missing = [name for name in routed.cells if name not in power]
                extra = [name for name in power if name not in routed.cells and name not in fills]
                differ = [name for name in routed.cells if name in masters and masters[name] != routed.cells[name][0]]
                check(failures, not missing and not extra and not differ,
                      f"routed netlist and power table hold the same {len(routed.cells)} instances "
                      f"({len(missing)} missing, {len(extra)} extra, {len(differ)} of another cell)")
                for name in fills - set(routed.cells):
                    routed.cells[name] = (masters[name], {})
                    categories[name] = FILL
                if args.limits:
                    with opened(args.limits) as handle:
                        macro_mw = tomllib.loads(handle.read()).get("power", {}).get("macro_mw", {})
                    for name, (master, _pins) in routed.cells.items():
                        if master in macro_mw:
                            stated[unit_of(name, units)] += macro_mw[master] / 1000.0
            layout = cone_figures(routed, liberty, boxes, units, categories, power)
            rows = []
            for unit in order(units, layout):
                rows.append([unit, f"{layout.cells[unit]:.0f}", f"{layout.registers[unit]:.0f}",
                             f"{layout.area[unit]:.1f}", f"{layout.macros[unit]:.0f}",
                             f"{1000.0 * (layout.power[unit] - layout.macro_power[unit]):.3f}",
                             f"{1000.0 * layout.register_power[unit]:.3f}",
                             f"{1000.0 * layout.macro_power[unit]:.3f}", f"{1000.0 * stated[unit]:.3f}",
                             f"{1000.0 * (layout.power[unit] + stated[unit]):.3f}"])
            power_total = layout.total("power") + sum(stated.values())
            rows.append(["total", f"{layout.total('cells'):.0f}", f"{layout.total('registers'):.0f}",
                         f"{layout.total('area'):.1f}", f"{layout.total('macros'):.0f}",
                         f"{1000.0 * (layout.total('power') - layout.total('macro_power')):.3f}",
                         f"{1000.0 * layout.total('register_power'):.3f}",
                         f"{1000.0 * layout.total('macro_power'):.3f}", f"{1000.0 * sum(stated.values()):.3f}",
                         f"{1000.0 * power_total:.3f}"])
            layout_table = table(rows, ["unit", "cells", "registers", "area um2", "macros", "cells mW",
                                        "of which registers mW", "macros mW", "stated macro mW", "total mW"])
            print(layout_table)
            print()
            with open(os.path.join(args.out, "layout.txt"), "w") as handle:
                handle.write(layout_table + "\n")
            if power is not None:
                arrays = cone_figures(routed, liberty, boxes, units, categories, power,
                                      owner=lambda name: register_group(name, units))
                largest = sorted(arrays.power, key=lambda name: -arrays.power[name])[:args.groups]
                rows = [[name, f"{arrays.cells[name]:.0f}", f"{arrays.registers[name]:.0f}",
                         f"{1000.0 * arrays.power[name]:.3f}", f"{1000.0 * arrays.register_power[name]:.3f}"]
                        for name in largest]
                with open(os.path.join(args.out, "arrays_power.txt"), "w") as handle:
                    handle.write(table(rows, ["register array", "cells", "registers", "mW", "of which registers mW"])
                                 + "\n")
                listed = sum(power.values())
                check(failures, abs(layout.total("power") - listed) < 1e-9,
                      f"unit shares of power sum to the table's {1000.0 * listed:.4f} mW")
            if args.report and power is not None:
                stated_total = report.get("figures", {}).get("power_mw")
                check(failures, stated_total is not None
                      and abs(1000.0 * power_total - stated_total) <= args.power_tolerance_mw,
                      f"power by unit sums to {1000.0 * power_total:.4f} mW, the run's total {stated_total} mW, "
                      f"within {args.power_tolerance_mw:g} mW")
            if args.report:
                placed = report.get("figures", {}).get("placed_cells")
                routed_cells = layout.total("cells") - layout.cells[FILL]
                check(failures, placed is not None and abs(placed - routed_cells) < 0.5,
                      f"routed standard cells without fill and tap {routed_cells:.0f}, the run's placed {placed}")

        summary = {"failures": failures}
        with open(os.path.join(args.out, "checks.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
        if failures:
            print(f"area_by_unit: {len(failures)} check(s) failed")
            return 1
        return 0
    except InputError as error:
        print(f"area_by_unit: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
