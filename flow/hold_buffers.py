#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PASSING = ("BUF", "HB", "INV")


def read_netlist(path):
    text = open(path).read()
    if "module " not in text:
        raise ValueError(f"{path}: no module")
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "endmodule", "module"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        if CONNECTION.sub("", pins).replace(",", "").strip():
            raise ValueError(f"{path}: instance {name} of {master}: unread connections {pins.strip()[:60]}")
        instances[name] = (master, connections)
    if not instances:
        raise ValueError(f"{path}: no instances read")
    return instances


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a routed netlist, and those on scan paths")
    parser.add_argument("netlist")
    parser.add_argument("--pattern", default=r"hold\d+$", help="instance names that hold repair gives its buffers")
    args = parser.parse_args()
    try:
        instances = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"hold_buffers: {error}")
        return 1
    loads = defaultdict(list)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def reaches_scan_inputs_only(net, depth=0):
        # Every load of the net, through passing cells, is a scan input.
        if depth > 16 or not loads[net]:
            return False
        for name, pin in loads[net]:
            master = instances[name][0]
            if pin == "SI":
                continue
            if master.startswith(PASSING) and pin == "A":
                if not reaches_scan_inputs_only(instances[name][1].get("Y", ""), depth + 1):
                    return False
                continue
            return False
        return True

    def from_flop(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 16:
            return False
        name, pin = source
        master = instances[name][0]
        if master.startswith(("SDF", "DFF")):
            return True
        if master.startswith(PASSING):
            return from_flop(instances[name][1].get("A", ""), depth + 1)
        return False

    hold = [name for name in instances if re.match(args.pattern, name)]
    on_scan = [name for name in hold
               if from_flop(instances[name][1].get("A", "")) and reaches_scan_inputs_only(instances[name][1].get("Y", ""))]
    print(f"hold buffers: {len(hold)} in {args.netlist}, {len(on_scan)} of them between a flop output and scan inputs only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
