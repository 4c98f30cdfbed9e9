#!/usr/bin/env python3
"""Copy a netlist with some outputs of its top module turned into wires.

eqcheck compares only the outputs that both designs have, and the reference
is written without the scan outputs, so the netlist has to lose them too.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"{args.netlist}: module {args.top} not found")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"{args.netlist}: module {args.top} has no end")

    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]
    for port in args.remove_port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"{args.netlist}: no single output declaration of {port}")

    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
