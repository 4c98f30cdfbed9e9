#!/usr/bin/env python3
import re
import sys
from collections import defaultdict


def family(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    path, count = sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 15
    groups = defaultdict(lambda: [0.0, 0, "", ""])
    with open(path) as text:
        for line in text:
            match = re.match(r"^(\S+) \(\S+\) (\S+) \(\S+\) (-?[\d.]+)$", line.strip()) or \
                re.match(r"^(\S+) (\S+) (-?[\d.]+)$", line.strip())
            if not match:
                continue
            start, end, slack = match.group(1), match.group(2), float(match.group(3))
            key = (family(start), family(end))
            group = groups[key]
            if group[1] == 0 or slack < group[0]:
                group[0], group[2], group[3] = slack, start, end
            group[1] += 1
    ranked = sorted(groups.items(), key=lambda item: item[1][0])
    print(f"{'slack':>8} {'ends':>6}  startpoint -> endpoint (worst of the group)")
    for (start, end), (slack, ends, first, last) in ranked[:count]:
        print(f"{slack:>8.1f} {ends:>6}  {first} -> {last}")


if __name__ == "__main__":
    main()
