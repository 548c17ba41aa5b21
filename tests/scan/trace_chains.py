#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.DOTALL)
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def bits_of(module, tokens):
    """Expands one connection expression into single-bit net names, MSB first."""
    if tokens and tokens[0] == "{":
        parts = []
        depth = 0
        current = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += token in "{["
            depth -= token in "}]"
            current.append(token)
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(bits_of(module, part))
        return bits
    if not tokens:
        return []
    first = tokens[0]
    if "'" in first:
        width = int(first.split("'")[0])
        return [None] * width
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{first}[{tokens[2]}]"]
    if len(tokens) == 1:
        width = module.widths.get(first)
        if width is None:
            return [first]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{first}[{index}]" for index in range(high, low + step, step)]
    raise ChainError(f"{module.name}: connection not understood: {' '.join(tokens)}")


def parse(path, modules):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]

    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        if token == "module":
            statement = [token]
            continue
        statement.append(token)
        if token != ";":
            continue

        head = statement[0]
        if head == "module":
            module = Module(statement[1])
        elif head in ("input", "output", "inout", "wire"):
            body = statement[1:-1]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if width and name != ",":
                    module.widths[name] = width
        elif head == "assign":
            equal = statement.index("=")
            left = bits_of(module, statement[1:equal])
            right = bits_of(module, statement[equal + 1:-1])
            for target, source in zip(left, right):
                if source is not None:
                    module.alias[module.net(target)] = module.net(source)
        elif module is not None and len(statement) > 3 and statement[2] == "(":
            master, name = statement[0], statement[1]
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                position = start
                while depth > 0 or statement[position] != ")":
                    depth += statement[position] == "("
                    depth -= statement[position] == ")"
                    position += 1
                pins[pin] = bits_of(module, statement[start:position])
                position += 1
                if statement[position] == ",":
                    position += 1
            module.instances[name] = (master, pins)
        statement = []


def index_loads(module):
    for name, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                if bit is not None:
                    module.loads.setdefault(module.net(bit), []).append((name, pin, len(bits) - 1 - position))


def port_bits(module, port):
    return bits_of(module, [port])


def trace(modules, name, chain, memo):
    """Length in flops and inversion parity of chain `chain` of module `name`."""
    key = (name, chain)
    if key in memo:
        return memo[key]
    module = modules[name]
    if not module.loads:
        index_loads(module)
    outputs = {module.net(bit): bit for bit in port_bits(module, "scan_out")}
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"

    net = module.net(start)
    length = 0
    invert = 0
    visited = set()
    while True:
        terminals = []
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            if current in outputs:
                terminals.append(("port", outputs[current], parity))
            for inst, pin, bit in module.loads.get(current, []):
                master, pins = module.instances[inst]
                if pin == "SI":
                    terminals.append(("flop", inst, parity))
                elif pin == "scan_in" and master in modules:
                    terminals.append(("block", inst, parity, bit))
                elif pin == "A" and (PASS_THROUGH.match(master) or INVERTER.match(master)):
                    stack.append((module.net(pins["Y"][0]), parity ^ bool(INVERTER.match(master))))
        if len(terminals) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, *rest in terminals) or "nothing"
            raise ChainError(f"{name} chain {chain}: net {net} after {length} flops reaches {found}")

        kind, where, parity, *rest = terminals[0]
        invert ^= parity
        if kind == "port":
            if where != end:
                raise ChainError(f"{name} chain {chain}: ends at {where} after {length} flops")
            break
        if where in visited and kind == "flop":
            raise ChainError(f"{name} chain {chain}: loops at {where}")
        visited.add(where)
        master, pins = module.instances[where]
        if kind == "flop":
            out_pin = "QN" if "QN" in pins else "Q"
            length += 1
            invert ^= out_pin == "QN"
            net = module.net(pins[out_pin][0])
        else:
            inner = rest[0]
            inner_length, inner_invert, _ = trace(modules, master, inner, memo)
            length += inner_length
            invert ^= inner_invert
            outs = pins["scan_out"]
            net = module.net(outs[len(outs) - 1 - inner])
            visited.add((where, inner))

    memo[key] = (length, invert, visited)
    return memo[key]


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist.")
    parser.add_argument("netlists", nargs="+", help="the netlist of the top first, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="writes +chains, +length<c> and +invert<c> for the testbench")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        parse(path, modules)
    if args.top not in modules:
        sys.exit(f"FAIL: no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    chains = len(port_bits(top, "scan_in"))
    if chains != len(port_bits(top, "scan_out")):
        sys.exit(f"FAIL: {args.top} has {chains} scan inputs and {len(port_bits(top, 'scan_out'))} scan outputs")

    memo = {}
    results = []
    on_chains = set()
    try:
        for chain in range(chains):
            length, invert, visited = trace(modules, args.top, chain, memo)
            results.append((length, invert))
            on_chains |= visited
    except ChainError as error:
        sys.exit(f"FAIL: {error}")

    # Every scan flop and every inner chain of a block must be on exactly one chain.
    missing = [name for name, (master, pins) in top.instances.items() if "SI" in pins and name not in on_chains]
    for name, (master, pins) in top.instances.items():
        if master in modules and "scan_in" in pins:
            missing += [f"{name} chain {inner}" for inner in range(len(pins["scan_in"])) if (name, inner) not in on_chains]
    if missing:
        sys.exit(f"FAIL: {len(missing)} scan elements on no chain, first {missing[0]}")

    for chain, (length, invert) in enumerate(results):
        print(f"chain {chain}: {length} flops, output {'inverted' if invert else 'true'}")
    print(f"total: {sum(length for length, _ in results)} flops on {chains} chains")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+chains={chains}\n")
            for chain, (length, invert) in enumerate(results):
                handle.write(f"+length{chain}={length}\n+invert{chain}={int(invert)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
