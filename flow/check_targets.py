#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import sys

PARTITION = "decoder_partition"
IR_LIMITS = {"partition": 1.0, "top": 2.0}
IR_TOTAL_LIMIT = 3.0
PORT_REGISTER_LIMIT = 30.0
TEST_PORTS = ("clk", "scan_en", "test_mode", "scan_in", "scan_out")
REGISTER_MASTERS = ("SDF", "DFF")
PASSING_MASTERS = ("BUF", "HB", "INV")
MAX_PASSING_STAGES = 4


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'pass' if ok else 'FAIL'} {name}: {text}")


# IR DROP

def ir_drops(path):
    """Drop in percent of each rail, or of the whole grid under '*'."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    report = json.load(open(path))
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the IR check was not run")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path}: no IR check, so not a whole sign-off run")
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if drops:
        return drops
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{path}: no per-rail drop and no ir_drop_pct")
    return {"*": float(figure)}


def format_drops(drops):
    return ", ".join(f"{net} {value:.3f} %" for net, value in sorted(drops.items()))


def check_ir(checks, paths):
    drops = {}
    for level, path in paths.items():
        name = f"ir-drop {level}"
        if path is None:
            checks.result(name, False, "no report given")
            continue
        try:
            drops[level] = ir_drops(path)
        except (ValueError, json.JSONDecodeError) as error:
            checks.result(name, False, str(error))
            continue
        limit = IR_LIMITS[level]
        worst = max(drops[level].values())
        checks.result(name, worst <= limit, f"{format_drops(drops[level])} (at most {limit})")

    name = "ir-drop sum"
    if len(drops) < 2:
        checks.result(name, False, "needs the drops of both levels")
        return
    rails = sorted(set(drops["partition"]) | set(drops["top"]))
    sums = {}
    for rail in rails:
        # A level with one overall figure counts it on every rail.
        sums[rail] = sum(level_drops.get(rail, level_drops.get("*", 0.0)) for level_drops in drops.values())
    if "*" in sums and len(sums) > 1:
        del sums["*"]
    worst = max(sums.values())
    checks.result(name, worst <= IR_TOTAL_LIMIT, f"{format_drops(sums)} (at most {IR_TOTAL_LIMIT})")


# NETLIST AND LAYOUT

def read_ports(path):
    text = open(path).read()
    module = re.search(rf"^module {PARTITION}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {PARTITION}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_cell_pins(paths):
    directions = {}
    sizes = {}
    for path in paths:
        master, pin = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master is None:
                continue
            elif words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions, sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            components[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            pins[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    connections = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        terminals = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[name] = terminals
        for instance, pin in terminals:
            connections[(instance, pin)] = name
    return components, pins, nets, connections


def cell_centre(component, sizes):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def is_kind(master, prefixes):
    return master.startswith(prefixes)


def port_registers(port, direction, layout, directions):
    """Registers that the port feeds or is fed by through buffers and inverters, and any other cell met."""
    components, pins, nets, connections = layout
    registers, blockers = set(), set()
    net = connections.get(("PIN", port))
    if net is None:
        return registers, {f"{port} has no net"}
    frontier = [net]
    for stage in range(MAX_PASSING_STAGES + 1):
        next_frontier = []
        for net in frontier:
            for instance, pin in nets[net]:
                if instance == "PIN" or instance not in components:
                    continue
                master = components[instance][0]
                pin_direction = directions.get(master, {}).get(pin)
                wanted = "INPUT" if direction == "input" else "OUTPUT"
                if pin_direction != wanted:
                    continue
                if is_kind(master, REGISTER_MASTERS):
                    registers.add(instance)
                elif is_kind(master, PASSING_MASTERS) and stage < MAX_PASSING_STAGES:
                    other = "OUTPUT" if direction == "input" else "INPUT"
                    for other_pin, other_direction in directions[master].items():
                        if other_direction == other and (instance, other_pin) in connections:
                            next_frontier.append(connections[(instance, other_pin)])
                else:
                    blockers.add(f"{instance} ({master})")
        frontier = next_frontier
    return registers, blockers


def check_port_registers(checks, def_path, verilog_path, lef_paths):
    placement_name = "port-registers placement"
    reach_name = "port-registers reach"
    try:
        for path in [def_path, verilog_path] + lef_paths:
            if not os.path.isfile(path):
                raise ValueError(f"{path} does not exist")
        ports = read_ports(verilog_path)
        directions, sizes = read_cell_pins(lef_paths)
        layout = read_layout(def_path)
    except (ValueError, AttributeError) as error:
        checks.result(reach_name, False, str(error))
        checks.result(placement_name, False, "no layout read")
        return

    components, pins = layout[0], layout[1]
    faults = []
    unused = []
    distances = {}
    for port, direction in sorted(ports.items()):
        if port.split("[")[0] in TEST_PORTS:
            continue
        if port not in pins:
            faults.append(f"{port} is not placed")
            continue
        registers, blockers = port_registers(port, direction, layout, directions)
        if not registers and not blockers and direction == "input":
            unused.append(port)
            continue
        if blockers or not registers:
            faults.append(f"{port}: {', '.join(sorted(blockers)[:2]) or 'no register'}")
            continue
        # The register farthest from the pin counts, where a port reaches several.
        px, py = pins[port]
        distances[port] = max(abs(px - cx) + abs(py - cy)
                              for cx, cy in (cell_centre(components[name], sizes) for name in registers))

    checks.result(reach_name, not faults and bool(distances),
                  f"{len(distances)} signal ports reach a register through buffers and inverters alone, "
                  f"{len(unused)} inputs have no load"
                  + (f", {len(faults)} do not: {'; '.join(faults[:5])}" if faults else ""))
    if not distances:
        checks.result(placement_name, False, "no port reached a register")
        return
    worst_port = max(distances, key=distances.get)
    far = [port for port, distance in distances.items() if distance > PORT_REGISTER_LIMIT]
    checks.result(placement_name, not far,
                  f"pin to register, Manhattan, worst {distances[worst_port]:.1f} um ({worst_port}), "
                  f"mean {statistics.mean(distances.values()):.1f} um, {len(far)} over {PORT_REGISTER_LIMIT:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not measure.")
    parser.add_argument("--partition-report", help="report.json of the partition's whole sign-off run")
    parser.add_argument("--top-report", help="report.json of the top's whole sign-off run")
    parser.add_argument("--partition-final", default=f"build/{PARTITION}/final")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    checks = Checks()
    check_ir(checks, {"partition": args.partition_report, "top": args.top_report})

    lef_dir = os.path.join(args.flow_home, "platforms/asap7/lef")
    lef_paths = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    check_port_registers(checks,
                         os.path.join(args.partition_final, f"{PARTITION}.def"),
                         os.path.join(args.partition_final, f"{PARTITION}.v"),
                         lef_paths)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
