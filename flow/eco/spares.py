#!/usr/bin/env python3
"""Spare cells of a routed partition: which serve, by master and cluster, and which stay free."""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
OUTPUTS = {"Y", "QN", "Q", "L", "H"}
BUFFER = re.compile(r"^(HB\d|BUF)")


def read_cells(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


def spares(cells):
    found = {}
    for name, (master, pins) in cells.items():
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            found[name] = (int(match.group(1)), master, pins)
    return found


def functional_nets(cells):
    """Nets with a load other than a scan input, through the buffers of the chains.

    Spare flops sit in the scan chains, and hold buffers may stand between a
    flop's output and the next scan input: neither makes a spare serve.
    """
    readers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                readers.setdefault(net, []).append((name, master, pin))
    memo = {}

    def serves(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = False
        result = False
        for name, master, pin in readers.get(net, []):
            if pin == "SI":
                continue
            if BUFFER.match(master) and depth < 8:
                output = cells[name][1].get("Y")
                if output is not None and not serves(output, depth + 1):
                    continue
            result = True
            break
        memo[net] = result
        return result

    return serves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed netlist in which the spares were placed")
    parser.add_argument("--final", required=True, help="the changed routed netlist")
    args = parser.parse_args()
    try:
        start = spares(read_cells(args.start))
        final_cells = read_cells(args.final)
        final = spares(final_cells)
    except (OSError, ValueError) as error:
        print(f"FAIL spares: {error}")
        return 1
    if not start:
        print(f"FAIL spares: no spare cell in {args.start}")
        return 1
    status = 0
    missing = sorted(set(start) - set(final))
    for name in missing:
        print(f"FAIL spares: {name} is gone")
        status = 1
    serves = functional_nets(final_cells)
    by_master = {}
    used_by_cluster = {}
    for name, (cluster, master, pins) in sorted(final.items(), key=lambda item: (item[1][0], item[0])):
        tie = f"spare_{cluster}_low"
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUTS and pin not in ("CLK", "SE", "SI")}
        outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
        loaded = any(serves(net) for net in outputs)
        tied = [pin for pin, net in inputs.items() if net == tie]
        used = loaded or len(tied) < len(inputs)
        entry = by_master.setdefault(master, [0, 0])
        entry[0 if used else 1] += 1
        if used:
            used_by_cluster.setdefault(cluster, []).append(name)
            if tied:
                print(f"note spares: {name} serves with {', '.join(tied)} still on its tie")
            if not loaded:
                print(f"FAIL spares: {name} has its inputs off the tie but drives nothing")
                status = 1
        elif set(inputs.values()) != {tie}:
            print(f"FAIL spares: {name} is neither on its tie nor in use")
            status = 1
    clusters = len({cluster for cluster, _, _ in final.values()})
    print(f"spares: {len(final)} spare cells in {clusters} clusters, "
          f"{sum(count[0] for count in by_master.values())} in use, {sum(count[1] for count in by_master.values())} free")
    for master, (used, free) in sorted(by_master.items()):
        print(f"spares: {master:24s} {used:3d} in use {free:4d} free")
    for cluster, names in sorted(used_by_cluster.items()):
        print(f"spares: cluster {cluster}: {', '.join(names)}")
    print(f"{'pass' if status == 0 else 'FAIL'} spares")
    return status


if __name__ == "__main__":
    sys.exit(main())
