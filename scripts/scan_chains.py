#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain lengths and inversion from a netlist
# =============================================================================

import argparse
import re
import sys

# =============================================================================
# Structural Verilog
# =============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|'[01xXzZ]|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.nets = set()
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def parse_range(stream, position):
    if stream[position] != "[":
        return None, position
    msb = int(stream[position + 1])
    lsb = int(stream[position + 3])
    return (msb, lsb), position + 5


def expand(module, stream, position):
    """Reads one expression and returns its bits, most significant first."""
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            part, position = expand(module, stream, position)
            bits += part
            if stream[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        match = re.fullmatch(r"(\d*)'([bBhHdD])?([0-9a-fA-FxXzZ_]+)", token)
        width = int(match.group(1)) if match.group(1) else 1
        return ["const"] * width, position + 1
    name = token
    position += 1
    if position < len(stream) and stream[position] == "[":
        high = int(stream[position + 1])
        if stream[position + 2] == ":":
            low = int(stream[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
    return [name], position


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        module = None
        while position < len(stream):
            token = stream[position]
            if token == "module":
                module = Module(stream[position + 1])
                modules[module.name] = module
                position = stream.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                width, position = parse_range(stream, position + 1)
                while stream[position] != ";":
                    if stream[position] != ",":
                        module.nets.add(stream[position])
                        if width:
                            module.ranges[stream[position]] = width
                        if token != "wire":
                            module.ports[stream[position]] = token
                    position += 1
                position += 1
            elif token == "assign":
                end = stream.index("=", position)
                left, _ = expand(module, stream, position + 1)
                right, position = expand(module, stream, end + 1)
                module.assigns += zip(left, right)
                position = stream.index(";", position) + 1
            else:
                master, name = token, stream[position + 1]
                position += 2
                connections = {}
                if stream[position] == "(":
                    position += 1
                    while stream[position] != ")":
                        if stream[position] == ".":
                            pin = stream[position + 1]
                            position += 3
                            bits = []
                            if stream[position] != ")":
                                bits, position = expand(module, stream, position)
                            connections[pin] = bits
                        position += 1
                        if stream[position] == ",":
                            position += 1
                module.instances[name] = (master, connections)
                position = stream.index(";", position) + 1
    return modules


def cell_outputs(paths):
    """Output pins of each cell or macro model, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            pins = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*)", body):
                for name in re.split(r"\s*,\s*", declaration.group(1)):
                    word = re.match(r"\w+", name)
                    if not word or word.group(0) in ("input", "output", "inout"):
                        break
                    pins.add(word.group(0))
            outputs[match.group(1)] = pins
    return outputs


# =============================================================================
# Drivers
# =============================================================================

def driver_maps(modules, outputs):
    drivers = {}
    for module in modules.values():
        table = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in expand(module, [name], 0)[0]:
                    table[bit] = ("port", bit)
        for left, right in module.assigns:
            table[left] = ("assign", right)
        for name, (master, connections) in module.instances.items():
            if master in modules:
                child = modules[master]
                for pin, bits in connections.items():
                    if child.ports.get(pin) != "output":
                        continue
                    inner = expand(child, [pin], 0)[0]
                    for outer_bit, inner_bit in zip(bits, inner):
                        table[outer_bit] = ("block", name, inner_bit)
            else:
                for pin in outputs.get(master, ()):
                    for bit in connections.get(pin, []):
                        table[bit] = ("cell", name, pin)
        drivers[module.name] = table
    return drivers


def count_flops(modules, name):
    total = 0
    for master, _ in modules[name].instances.values():
        if master in modules:
            total += count_flops(modules, master)
        elif master.startswith("SDF"):
            total += 1
    return total


# =============================================================================
# Chains
# =============================================================================

def trace(modules, drivers, top, chain):
    """Walks from scan_out[chain] back to a scan input."""
    stack = []
    module = top
    bit = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    edges = set()
    for _ in range(1000000):
        kind = drivers[module].get(bit)
        if kind is None:
            return flops, inversions, edges, None, f"{bit} in {module} has no driver"
        if kind[0] == "assign":
            bit = kind[1]
            if bit == "const":
                return flops, inversions, edges, None, f"constant in {module}"
            continue
        if kind[0] == "block":
            _, name, inner = kind
            stack.append((module, name))
            module = modules[module].instances[name][0]
            bit = inner
            continue
        if kind[0] == "port":
            if not stack:
                match = re.fullmatch(r"scan_in\[(\d+)\]", bit)
                if match:
                    return flops, inversions, edges, int(match.group(1)), ""
                return flops, inversions, edges, None, f"reaches input {bit}"
            parent, name = stack.pop()
            connections = modules[parent].instances[name][1]
            port, _, index = bit.partition("[")
            inner = expand(modules[module], [port], 0)[0]
            outer = connections.get(port, [])
            if bit not in inner or len(outer) != len(inner):
                return flops, inversions, edges, None, f"port {bit} of {name} is not connected"
            bit = outer[inner.index(bit)]
            module = parent
            if bit == "const":
                return flops, inversions, edges, None, f"{name}.{port} tied to a constant"
            continue
        _, name, pin = kind
        master, connections = modules[module].instances[name]
        path = ".".join([instance for _, instance in stack] + [name])
        if master.startswith("SDF") and pin == "QN":
            flops.append(path)
            edges.add("fall" if master.startswith("SDFL") else "rise")
            inversions += 1
            pin = "SI"
        elif re.match(r"(BUF|HB)", master):
            pin = "A"
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            pin = "A"
        else:
            return flops, inversions, edges, None, f"reaches {master} {path}/{pin}"
        source = connections.get(pin, [])
        if len(source) != 1 or source[0] == "const":
            return flops, inversions, edges, None, f"{path}/{pin} is not driven by a net"
        bit = source[0]
    return flops, inversions, edges, None, "no end after a million steps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    modules = parse_netlist(options.netlist)
    if options.top not in modules:
        print(f"FAIL  netlist              no module {options.top}")
        return 1
    outputs = cell_outputs(options.models)
    drivers = driver_maps(modules, outputs)

    failures = 0

    # Nets and instances share one name space in Verilog, and a simulator
    # refuses a netlist that gives both the same name.
    for module in modules.values():
        for name in sorted(module.nets & module.instances.keys()):
            failures += 1
            print(f"FAIL  name_space           {module.name} has a net and an instance named {name}")

    seen = {}
    plusargs = [f"+chains={options.chains}"]
    for chain in range(options.chains):
        flops, inversions, edges, start, problem = trace(modules, drivers, options.top, chain)
        for flop in flops:
            seen[flop] = seen.get(flop, 0) + 1
        polarity = "inverting" if inversions % 2 else "non-inverting"
        if start == chain and len(edges) == 1:
            print(f"PASS  chain_{chain:<2}             {len(flops)} flops from scan_in[{chain}], "
                  f"{inversions} inversions, {polarity}, {edges.pop()} edge")
        else:
            failures += 1
            reason = problem or f"starts at scan_in[{start}], edges {sorted(edges)}"
            print(f"FAIL  chain_{chain:<2}             {len(flops)} flops, then {reason}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]

    total = count_flops(modules, options.top)
    repeated = sum(1 for count in seen.values() if count > 1)
    covered = len(seen) == total and repeated == 0
    failures += not covered
    print(f"{'PASS' if covered else 'FAIL'}  chain_cover           {len(seen)} of {total} scan flops on a chain, "
          f"{repeated} on more than one")

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
