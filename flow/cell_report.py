#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Cells of a flat netlist by type, with the total and the SLVT share.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share of the standard cells, in percent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if text.count("\nmodule ") + text.startswith("module ") > 1:
        sys.exit(f"{args.netlist}: more than one module; give a flat netlist")
    counts = collections.Counter(cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)
    if not counts:
        sys.exit(f"{args.netlist}: no cell instances found")

    by_flavour = collections.Counter()
    for cell, count in counts.items():
        by_flavour[flavour(cell) or "macro or other"] += count
    standard = sum(count for name, count in by_flavour.items() if name in FLAVOURS.values())
    registers = sum(count for cell, count in counts.items() if re.match(r"(DFF|SDF)", cell))
    share = 100.0 * by_flavour["SLVT"] / standard if standard else 0.0

    width = max(len(cell) for cell in counts)
    for cell, count in sorted(counts.items()):
        print(f"{cell:<{width}} {count:>8}")
    print()
    print(f"{'standard cells':<{width}} {standard:>8}")
    print(f"{'registers':<{width}} {registers:>8}")
    for name in ("LVT", "SLVT", "RVT", "macro or other"):
        if by_flavour[name]:
            print(f"{name:<{width}} {by_flavour[name]:>8}")
    print(f"{'total':<{width}} {sum(counts.values()):>8}")
    print(f"SLVT share {share:.1f}% of the standard cells")

    if args.max_slvt is not None and share > args.max_slvt:
        print(f"FAIL: SLVT share {share:.1f}% is above {args.max_slvt:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
