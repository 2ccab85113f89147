#!/usr/bin/env python3
# ============================================================================
# chains.py : scan chain lengths traced through a gate netlist
# ============================================================================

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}
SCAN_FLOP   = re.compile(r"^sg13g2_sdf\w+$")
PASS_CELL   = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER    = re.compile(r"^sg13g2_inv_\w+$")

TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[{},]")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class BrokenChain(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

class Instance:
    def __init__(self, cell, name, pins, span, path):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span
        self.path = path


class Module:
    def __init__(self, name, path):
        self.name      = name
        self.path      = path
        self.inputs    = {}
        self.outputs   = {}
        self.widths    = {}
        self.instances = {}
        self.aliases   = {}
        self.drivers   = {}

    def bits_of(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def clean(token):
    token = token.strip()
    if token.startswith("\\"):
        match = re.match(r"^(\\\S+)\s*(\[\d+\])?$", token)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", token)


def expand(module, text):
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if re.match(r"^\d+'", token):
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            continue
        token = clean(token)
        if "[" in token and not token.startswith("\\"):
            bits.append(token)
        elif token.startswith("\\") and re.search(r"\[\d+\]$", token) and token.split("[")[0] in module.widths:
            bits.append(token)
        else:
            bits.extend(module.bits_of(token))
    return bits


def statements(text):
    start = 0
    for match in re.finditer(r";", text):
        yield start, match.end(), text[start:match.start()]
        start = match.end()


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for begin, end, body in statements(text):
            body_clean = re.sub(r"//[^\n]*", "", body).strip()
            if not body_clean:
                continue
            head = re.match(r"^(?:endmodule\s*)?module\s+(\S+)", body_clean)
            if head:
                module = Module(head.group(1), path)
                modules[module.name] = module
                continue
            if module is None:
                continue
            body_clean = re.sub(r"^endmodule\s*", "", body_clean)
            declared = re.match(r"^(input|output|inout|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.+)$", body_clean, re.S)
            if declared:
                kind, width, names = declared.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = clean(name)
                    if width:
                        module.widths[name] = tuple(int(v) for v in RANGE.match(width).groups())
                    if kind == "input":
                        module.inputs[name] = True
                    elif kind == "output":
                        module.outputs[name] = True
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", body_clean, re.S)
            if assign:
                left  = expand(module, assign.group(1))
                right = expand(module, assign.group(2))
                for target, source in zip(left, right):
                    module.aliases[target] = source
                continue
            inst = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", body_clean, re.S)
            if inst:
                cell, name, conns = inst.groups()
                pins = {}
                for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+)*)\)", conns):
                    pins[pin] = expand(module, expr) if expr.strip() else []
                module.instances[clean(name)] = Instance(cell, clean(name), pins, (begin, end), path)
    return modules


def index_drivers(modules):
    for module in modules.values():
        for inst in module.instances.values():
            child = modules.get(inst.cell)
            for pin, bits in inst.pins.items():
                output = pin in child.outputs if child else pin in OUTPUT_PINS
                if not output:
                    continue
                for position, net in enumerate(bits):
                    if net is not None:
                        module.drivers[net] = (inst, pin, position)


# ============================================================================
# Trace
# ============================================================================

def input_port_bit(module, net):
    return net in module.inputs or net.split("[")[0] in module.inputs


def trace(modules, module, net, flops, crossings):
    inverted = False
    for _ in range(1_000_000):
        if net is None:
            raise BrokenChain(f"{module.name}: chain reaches a constant")
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if input_port_bit(module, net):
            return net, inverted
        if net not in module.drivers:
            raise BrokenChain(f"{module.name}: net {net} has no driver")
        inst, pin, position = module.drivers[net]
        child = modules.get(inst.cell)
        if child:
            port_net = child.bits_of(pin)[position]
            start, child_inverted = trace(modules, child, port_net, flops, crossings)
            inverted ^= child_inverted
            in_pin = start.split("[")[0]
            offset = child.bits_of(in_pin).index(start)
            net = inst.pins[in_pin][offset]
            crossings.append(f"{inst.name} {start} to {port_net}")
        elif SCAN_FLOP.match(inst.cell):
            flops.append((module, inst))
            inverted ^= pin == "Q_N"
            scan_data = inst.pins.get("SCD", [])
            if not scan_data or scan_data[0] is None:
                raise BrokenChain(f"{module.name}: {inst.name} has no scan input")
            net = scan_data[0]
        elif PASS_CELL.match(inst.cell):
            net = inst.pins["A"][0]
        elif INVERTER.match(inst.cell):
            inverted = not inverted
            net = inst.pins["A"][0]
        else:
            raise BrokenChain(f"{module.name}: chain passes {inst.cell} {inst.name}")
    raise BrokenChain(f"{module.name}: chain loops")


# ============================================================================
# Copy with one chain cut
# ============================================================================

def write_cut_copy(module, inst, out_path):
    with open(inst.path) as handle:
        text = handle.read()
    begin, end = inst.span
    body = text[begin:end]
    cut = re.sub(r"\.SCD\s*\(((?:[^()\\]|\\\S+)*)\)", ".SCD()", body, count=1)
    with open(out_path, "w") as handle:
        handle.write(text[:begin] + cut + text[end:])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--args", required=True)
    parser.add_argument("--sync-pattern")
    parser.add_argument("--cut", type=int)
    parser.add_argument("--cut-copy")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        print(f"FAIL scan chains: module {args.top} not in the netlists")
        return 1
    index_drivers(modules)
    top = modules[args.top]

    failed    = 0
    passed    = {}
    sources   = list(args.netlists)
    lengths   = []
    inversion = []
    for chain in range(args.chains):
        flops     = []
        crossings = []
        try:
            start, inverted = trace(modules, top, f"scan_out[{chain}]", flops, crossings)
        except BrokenChain as error:
            print(f"FAIL chain {chain}: {error}")
            failed += 1
            lengths.append(0)
            inversion.append(False)
            continue
        lengths.append(len(flops))
        inversion.append(inverted)
        own  = sum(1 for module, _ in flops if module is top)
        last = flops[0][1].name if flops else "its input"
        print(f"chain {chain}: {len(flops)} flops from {start}, {'inverted' if inverted else 'true'},"
              f" {own} in {top.name}{''.join(', ' + c for c in reversed(crossings))}, ends on {last}")

        # A top chain passes exactly one partition chain, and no two pass the same
        partitions = [i for i in top.instances.values() if i.cell in modules]
        if partitions and len(crossings) != 1:
            print(f"FAIL chain {chain}: passes {len(crossings)} partition chains")
            failed += 1
        for crossing in crossings:
            if crossing in passed:
                print(f"FAIL chain {chain}: passes {crossing} as chain {passed[crossing]} does")
                failed += 1
            passed[crossing] = chain

        if args.sync_pattern and fnmatch.fnmatchcase(last, args.sync_pattern):
            print(f"FAIL chain {chain}: ends on the synchronizer stage {last}")
            failed += 1
        if start != f"scan_in[{chain}]":
            print(f"FAIL chain {chain}: starts at {start}")
            failed += 1

        if args.cut == chain:
            owned = [pair for pair in flops if pair[0] is top] or flops
            module, victim = owned[len(owned) // 2]
            write_cut_copy(module, victim, args.cut_copy)
            sources[sources.index(victim.path)] = args.cut_copy
            print(f"cut scan input of {victim.name} in {module.name}, copy in {args.cut_copy}, from {victim.path}")

    with open(args.args, "w") as handle:
        for path in sources:
            handle.write(f"{path}\n")
        for chain, length in enumerate(lengths):
            handle.write(f"+chain_length{chain}={length}\n")
            handle.write(f"+chain_inverted{chain}={int(inversion[chain])}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
