#!/usr/bin/env python3
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?([\\\w$.\[\]/]+)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "logic"}


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    masters = Counter()
    modules = set()
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                modules.add(line.split()[1].split("(")[0])
                continue
            match = CELL.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1

    vt = Counter()
    flops = 0
    gates = 0
    other = Counter()
    for master, count in masters.items():
        if master in modules or master.startswith(PHYSICAL):
            continue
        match = re.match(r".*_ASAP7_75t_(R|L|SL)$", master)
        if match:
            vt[match.group(1)] += count
            if master.startswith(("DFF", "SDF")):
                flops += count
            if master.startswith("ICG"):
                gates += count
        else:
            other[master] += count

    cells = sum(vt.values())
    print(f"design {top}")
    print(f"standard cells {cells}")
    print(f"flip-flops {flops}")
    print(f"clock gates {gates}")
    for tag, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = vt[tag] / cells if cells else 0.0
        print(f"{name} {vt[tag]} {share:.1%}")
    for master, count in sorted(other.items()):
        print(f"other {master} {count}")
    slvt = vt["SL"] / cells if cells else 0.0
    if slvt > SLVT_LIMIT:
        print(f"FAIL: SLVT share {slvt:.1%} is over {SLVT_LIMIT:.0%}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
