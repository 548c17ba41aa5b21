#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from a sign-off run's timing reports."""

import argparse
import os
import re
import sys

CHECKS = (("setup", "SS"), ("hold", "FF"))


def first_path(path):
    text = open(path).read()
    start = text.find("Startpoint:")
    if start < 0:
        raise ValueError(f"{path}: no path")
    end = text.find("Startpoint:", start + 1)
    return text[start:end if end > 0 else len(text)]


def describe(block):
    """Start, end, slack, and the parts of the arrival and required times."""
    startpoint = re.search(r"Startpoint: (\S+)", block).group(1)
    endpoint = re.search(r"Endpoint: (\S+)", block).group(1)
    slack = float(re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block).group(1))
    arrival_part, required_part = block.split("data arrival time", 1)
    rows = re.findall(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^]) (\S+) \((\S+)\)",
                      arrival_part, re.M)
    launch_clock = 0.0
    clock_to_output = 0.0
    logic = 0.0
    stages = 0
    reached_register = False
    previous = 0.0
    for delay, time, _, pin, cell in rows:
        delay, time = float(delay), float(time)
        if not reached_register:
            if pin.endswith("/CLK") or pin.endswith("/clk"):
                launch_clock = time
                reached_register = True
            previous = time
            continue
        if clock_to_output == 0.0:
            clock_to_output = time - previous
        else:
            logic += time - previous
            stages += 1
        previous = time
    external = re.search(r"(-?[\d.]+)\s+(-?[\d.]+) [v^] input external delay", arrival_part)
    if external:
        clock_to_output = float(external.group(1))
    capture_rows = re.findall(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^] (\S+) \((\S+)\)",
                              required_part.split("data required time", 1)[0], re.M)
    capture_clock = next((float(time) for _, time, pin, _ in capture_rows if pin.endswith(("/CLK", "/clk"))), None)
    max_delay = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+max_delay", required_part)
    library = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+library (?:setup|hold) time", required_part)
    uncertainty = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty", required_part)
    return {"start": startpoint, "end": endpoint, "slack": slack, "launch": launch_clock,
            "clock_to_output": clock_to_output, "logic": logic, "stages": stages, "capture": capture_clock,
            "library": float(library.group(1)) if library else None,
            "uncertainty": float(uncertainty.group(1)) if uncertainty else None,
            "external": external is not None, "max_delay": float(max_delay.group(1)) if max_delay else None}


def ps(value):
    return "n/a" if value is None else f"{1000 * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder (build/.../signoff/NAME)")
    args = parser.parse_args()
    status = 0
    for mode in ("func", "shift"):
        for check, corner in CHECKS:
            path = os.path.join(args.run, "timing", mode, corner, f"{check}.rpt")
            try:
                path_facts = describe(first_path(path))
            except (OSError, ValueError, AttributeError) as error:
                print(f"FAIL worst {mode} {check} {corner}: {error}")
                status = 1
                continue
            facts = path_facts
            if facts["max_delay"] is not None:
                capture = f"max_delay {ps(facts['max_delay'])} ps"
            elif facts["capture"] is None:
                capture = "output port"
            else:
                capture = f"capture clock {ps(facts['capture'])} ps"
            first = "input delay" if facts["external"] else "clock to output"
            print(f"worst {mode} {check} {corner}: slack {ps(facts['slack'])} ps, {facts['start']} -> {facts['end']}; "
                  f"launch clock {ps(facts['launch'])} ps, {first} {ps(facts['clock_to_output'])} ps, "
                  f"{facts['stages']} stages {ps(facts['logic'])} ps, {capture}, "
                  f"library {check} {ps(facts['library'])} ps, uncertainty {ps(facts['uncertainty'])} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
