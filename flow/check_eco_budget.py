#!/usr/bin/env python3
"""The ECO's changed cells against 3% of the frozen partition's standard cells."""

import argparse
import json
import re
import sys

FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")
BUDGET_SHARE = 0.03
MACROS = re.compile(r"^(fakeram|fakeregfile)")


def standard_cells(netlist_path):
    """Cell instances of a flat netlist written without fill, macros left out."""
    text = open(netlist_path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    count = 0
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if "(" not in statement:
            continue
        if MACROS.match(words[0]):
            continue
        count += 1
    return count


def connections(netlist_path):
    """Each instance's pin connections in a flat netlist, macros included."""
    text = open(netlist_path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        cells[match.group(2)] = (match.group(1), pins)
    return cells


def rewired(frozen_path, final_path):
    """Cells present in both netlists whose pins changed nets."""
    frozen = connections(frozen_path)
    final = connections(final_path)
    return sorted(name for name, (master, pins) in final.items()
                  if name in frozen and frozen[name][0] == master and frozen[name][1] != pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the ECO's whole sign-off run")
    parser.add_argument("--frozen-netlist", required=True, help="the frozen partition's final netlist")
    parser.add_argument("--final-netlist", help="the changed partition's final netlist, to count rewired cells")
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
        frozen = report["checks"]["frozen"]
        if frozen.get("status") not in ("pass", "fail"):
            raise ValueError(f"the frozen check did not run ({frozen.get('status')})")
        figures = {name: int(report["figures"][name]) for name in FIGURES}
        base = standard_cells(args.frozen_netlist)
        moved_pins = rewired(args.frozen_netlist, args.final_netlist) if args.final_netlist else []
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL eco-budget: {error}")
        return 1
    if base == 0:
        print("FAIL eco-budget: no standard cell read from the frozen netlist")
        return 1
    touched = sum(figures.values()) + len(moved_pins)
    limit = int(BUDGET_SHARE * base)
    share = 100.0 * touched / base
    detail = ", ".join(f"{value} {name.split('_')[1]}" for name, value in figures.items())
    if args.final_netlist:
        detail += f", {len(moved_pins)} rewired"
        for name in moved_pins:
            print(f"eco-budget: rewired {name}")
    verdict = "pass" if touched <= limit else "FAIL"
    print(f"{verdict} eco-budget: {touched} cells touched ({detail}) of {base} frozen standard cells, "
          f"{share:.2f}% against 3% ({limit} cells)")
    return 0 if touched <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
