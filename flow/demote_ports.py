#!/usr/bin/env python3
import argparse
import re
import sys


def demote(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header[1].split(",")]
    if port not in names:
        raise ValueError(f"no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if not count:
        raise ValueError(f"{port} is not declared as an output")
    return text


def main():
    parser = argparse.ArgumentParser(description="Turns output ports of a flat netlist into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        for port in args.port:
            text = demote(text, port)
    except ValueError as error:
        sys.exit(f"{args.netlist}: {error}")
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
