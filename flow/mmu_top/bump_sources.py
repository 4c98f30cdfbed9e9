#!/usr/bin/env python3
"""Feed points of the top's supplies for the drop analysis, one TOML line a net.

Each bump is taken as its pad, 16 um square over the M9 strap that runs under
its column, so it feeds the strap at the pad's centre and 7 um to either side.
"""
import argparse
import csv
from collections import defaultdict

PAD_REACH = 7.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps", help="bumps.csv from the top's floorplan")
    args = parser.parse_args()

    points = defaultdict(list)
    with open(args.bumps) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["x_um"]), float(row["y_um"])
            for step in (-PAD_REACH, 0.0, PAD_REACH):
                points[row["net"]].append(f'["M9", {x:g}, {y + step:g}]')
    for net in sorted(points):
        print(f"sources.{net} = [{', '.join(points[net])}]")


if __name__ == "__main__":
    main()
