#!/usr/bin/env python3
import re
import sys


def read_mix(path):
    counts = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] in ("standard", "flip-flops", "LVT", "RVT", "SLVT"):
                key = "cells" if words[0] == "standard" else words[0]
                counts[key] = int(words[-1] if key == "cells" else words[1])
    return counts


def queues():
    with open("rtl/pkg/mmu_pkg.sv") as text:
        return int(re.search(r"localparam int QUEUES = (\d+);", text.read()).group(1))


def main():
    build, levels = sys.argv[1], sys.argv[2:]
    copies = {"link_bank": 4}
    print(f"QUEUES {queues()}")
    print(f"{'level':<16}{'cells':>10}{'flops':>9}{'copies':>8}{'placed':>10}{'SLVT':>8}")
    total = 0
    for level in levels:
        mix = read_mix(f"{build}/{level}/synth/cell_mix.txt")
        count = copies.get(level, 1)
        total += count * mix["cells"]
        slvt = mix["SLVT"] / mix["cells"]
        print(f"{level:<16}{mix['cells']:>10}{mix['flip-flops']:>9}{count:>8}{count * mix['cells']:>10}{slvt:>8.1%}")
    print(f"{'all':<16}{'':>10}{'':>9}{'':>8}{total:>10}")


if __name__ == "__main__":
    main()
