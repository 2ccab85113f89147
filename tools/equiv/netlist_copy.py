#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py : netlist copy without scan outputs, or with a fault
# ============================================================================

import argparse
import re
import sys

# The fault turns the buffer that drives the first output port it finds into
# an inverter of the same drive, so the change shows at a port at once.
FAULT_CELL = re.compile(r"^(\s*)sg13g2_buf_(\d+)(\s+)(\S+)(\s*\(\s*\.A\([^()]*\),\s*)\.X\((\S+?)\)", re.M)


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def remove_port(text, top, port):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        fail(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"module {top} has no port {port}")
    names.remove(port)
    listed = ",\n    ".join(names)
    text = text[:header.start(1)] + listed + text[header.end(1):]

    # The port's net stays as a wire and keeps its driver
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def insert_fault(text, top):
    module = re.search(r"^module\s+" + re.escape(top) + r"\b.*?^endmodule", text, re.M | re.S)
    if module is None:
        fail(f"no module {top}")
    body = module.group(0)
    outputs = set(re.findall(r"^\s*output(?:\s+\[[^\]]*\])?\s+(\S+)\s*;", body, re.M))
    for match in FAULT_CELL.finditer(body):
        port = match.group(6).split("[")[0]
        if port in outputs:
            break
    else:
        fail("no buffer drives an output port")
    indent, drive, space, name, pins, net = match.groups()
    print(f"netlist_copy: {name}, driver of {net}, changed from sg13g2_buf_{drive} to sg13g2_inv_{drive}")
    faulty = f"{indent}sg13g2_inv_{drive}{space}{name}{pins}.Y({net})"
    start = module.start() + match.start()
    end = module.start() + match.end()
    return text[:start] + faulty + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    for port in args.remove_port:
        text = remove_port(text, args.top, port)
    if args.fault:
        text = insert_fault(text, args.top)

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
