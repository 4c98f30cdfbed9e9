#!/usr/bin/env python3
import argparse
import re
import sys


def chain_members(record_path):
    members = {}
    chain = None
    with open(record_path) as record:
        for line in record:
            if line.startswith("chain "):
                chain = int(line.split()[1])
                members[chain] = []
            elif line.startswith("  ") and chain is not None:
                members[chain].append(line.strip().replace("\\", ""))
    return members


def scan_input(text, flop):
    key = f" {flop} " if re.fullmatch(r"\w+", flop) else f" \\{flop} "
    start = text.index(key)
    end = text.index(";", start)
    match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--flop", type=int, required=True, help="position in the chain, from scan_in")
    parser.add_argument("--mode", choices=("cut", "bypass"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    members = chain_members(args.record)[args.chain]
    flop = members[args.flop]
    start, end, net = scan_input(text, flop)

    # a cut leaves SI open; a bypass gives the flop the scan input of the one before it
    if args.mode == "cut":
        replacement = ""
    else:
        replacement = scan_input(text, members[args.flop - 1])[2]
    with open(args.out, "w") as damaged:
        damaged.write(text[:start] + replacement + text[end:])
    print(f"{args.mode} of chain {args.chain} at {flop}: SI {net} -> {replacement or 'open'}", file=sys.stderr)


if __name__ == "__main__":
    main()
