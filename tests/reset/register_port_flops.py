#!/usr/bin/env python3
import argparse
import re
import sys

REGISTERS = {"CORE_ACK": "u_register_port.core_ack", "REQUEST": "u_register_port.request"}


def find_instance(netlist_text, register):
    # Synthesis keeps the register name and may append a suffix that cannot
    # continue an RTL name (a '$' here), so the name or name$... matches.
    pattern = re.compile(r"^\s*(\w+)\s+\\(" + re.escape(register) + r"(?:\$\S*)?)\s+\((.*?)\);",
                         re.MULTILINE | re.DOTALL)
    found = [(match.group(1), match.group(2), match.group(3)) for match in pattern.finditer(netlist_text)]
    if len(found) != 1:
        sys.exit(f"FAIL flops: {len(found)} instances of {register} in the netlist, expected 1")
    cell, instance, connections = found[0]
    outputs = [pin for pin in re.findall(r"\.(\w+)\s*\(", connections) if pin in ("Q", "QN")]
    if len(outputs) != 1:
        sys.exit(f"FAIL flops: {instance} ({cell}) has no single Q or QN pin")
    return cell, instance, outputs[0]


def find_state(models_text, cell, pin):
    body = re.search(r"^module\s+" + re.escape(cell) + r"\b(.*?)^endmodule", models_text,
                     re.MULTILINE | re.DOTALL)
    if not body:
        sys.exit(f"FAIL flops: no model of {cell}")
    states = re.findall(r"^\s*reg\s+(\w+)\s*;", body.group(1), re.MULTILINE)
    drive = re.search(r"^\s*assign\s+" + pin + r"\s*=\s*(~?)\s*(\w+)\s*;", body.group(1), re.MULTILINE)
    if len(states) != 1 or not drive or drive.group(2) != states[0]:
        sys.exit(f"FAIL flops: the model of {cell} does not drive {pin} straight from one reg")
    return states[0], drive.group(1) == "~"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    if args.netlist:
        netlist_text = open(args.netlist).read()
        models_text = open(args.models).read()
        for macro, register in REGISTERS.items():
            cell, instance, pin = find_instance(netlist_text, register)
            state, model_inverts = find_state(models_text, cell, pin)

            # The netlist keeps each register's polarity at D, so a QN pin
            # carries the complement.
            inverted = (pin == "QN") != model_inverts
            print(f"flops: {register} is {instance} ({cell}), state {state}, "
                  f"{'inverted' if inverted else 'true'}")
            lines.append(f"`define {macro}_STATE dut.\\{instance} .{state}")
            lines.append(f"`define {macro}_INVERTED 1'b{int(inverted)}")
    else:
        for macro, register in REGISTERS.items():
            lines.append(f"`define {macro}_STATE dut.{register}")
            lines.append(f"`define {macro}_INVERTED 1'b0")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
