#!/usr/bin/env python3
"""Reference netlist of a metal-only change: the start's synthesized netlist with the changed cones of the new one."""

import argparse
import re
import sys

import cone as netlists


def instance_pattern(name):
    written = "\\" + name + " " if re.search(r"[^\w]", name) else name
    return re.compile(r"\n  (\S+) " + re.escape(written) + r"\s*\((.*?)\);\n", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the synthesized netlist of the release whose layout is kept")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--register", action="append", required=True, help="changed register (RTL name)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = open(args.start).read()
        start, start_ports = netlists.read_netlist(args.start)
        new, new_ports = netlists.read_netlist(args.new)
        text, added, removed = patch(text, start, new, new_ports, args.register)
    except (ValueError, KeyError, OSError) as error:
        print(f"reference: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"reference: {len(args.register)} registers, {added} cells of the new cones, "
          f"{len(removed)} cells of the old ones removed -> {args.out}")
    for name in removed:
        print(f"reference: removed {name}")
    return 0


def patch(text, start, new, new_ports, registers):
    drivers, _ = netlists.drivers_and_loads(new)
    cells = []
    wires = []
    net_names = {}
    old_nets = []
    for register in registers:
        new_register = netlists.find_register(new, register)
        start_register = netlists.find_register(start, register)
        cone, boundary = netlists.fan_in_cone(new, new_ports, drivers, new_register)
        renamed = {}
        for net, where in boundary.items():
            if where[0] != "register":
                raise ValueError(f"cone of {register} reaches port {net}")
            renamed[net] = start[netlists.find_register(start, where[1].split("$")[0])][1][where[2]]

        def target(net):
            if net in renamed:
                return renamed[net]
            if net not in net_names:
                net_names[net] = f"eco_reference_net_{len(net_names)}"
                wires.append(net_names[net])
            return net_names[net]

        for name in sorted(cone):
            master, pins = new[name]
            connections = ", ".join(f".{pin}({target(net)})" for pin, net in sorted(pins.items()))
            start[f"eco_reference_{len(cells)}"] = (master, {pin: target(net) for pin, net in pins.items()})
            cells.append(f"  {master} eco_reference_{len(cells)} ({connections});\n")
        d_net = new[new_register][1]["D"]
        old_d = start[start_register][1]["D"]
        old_nets.append(old_d)
        pattern = instance_pattern(start_register)
        match = pattern.search(text)
        if not match:
            raise ValueError(f"no statement for {start_register}")
        body = re.sub(r"\.D\(" + re.escape(old_d) + r"\)", f".D({target(d_net)})", match.group(0), count=1)
        if body == match.group(0):
            raise ValueError(f"{start_register}: no D connection to {old_d}")
        text = text[:match.start()] + body + text[match.end():]
        start[start_register][1]["D"] = target(d_net)

    # Old cone cells that lost every load go, from the old D nets back.
    removed = []
    _, loads = netlists.drivers_and_loads(start)
    pending = list(old_nets)
    while pending:
        net = pending.pop()
        if loads.get(net):
            continue
        drivers_of = [name for name, (master, pins) in start.items()
                      if any(pin in netlists.OUTPUT_PINS and other == net for pin, other in pins.items())]
        for name in drivers_of:
            master, pins = start[name]
            if netlists.SEQUENTIAL.match(master):
                continue
            if any(loads.get(other) for pin, other in pins.items() if pin in netlists.OUTPUT_PINS):
                continue
            match = instance_pattern(name).search(text)
            if not match:
                raise ValueError(f"no statement for {name}")
            text = text[:match.start()] + "\n" + text[match.end():]
            removed.append(name)
            del start[name]
            for pin, other in pins.items():
                if pin not in netlists.OUTPUT_PINS:
                    loads[other] = [load for load in loads.get(other, []) if load[0] != name]
                    pending.append(other)
    # New nets are declared after the last declaration, ahead of their first use.
    declarations = "".join(f"  wire {name};\n" for name in wires)
    last = max(text.rfind("\n  wire "), text.rfind("\n  input "), text.rfind("\n  output "))
    after = text.index("\n", text.index(";", last)) + 1
    text = text[:after] + declarations + text[after:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    return text, len(cells), sorted(removed)


if __name__ == "__main__":
    sys.exit(main())
