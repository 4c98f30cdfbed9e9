#!/usr/bin/env python3
import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a whole run's main figures into the run record table.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report.json of the level's whole sign-off run")
    parser.add_argument("--table", default="runs/signoff.csv")
    args = parser.parse_args()

    with open(args.report) as text:
        figures = json.load(text)["figures"]
    with open(args.table) as text:
        rows = list(csv.reader(text))

    # the level keeps the figures it has; each must be in the run
    missing = [row[1] for row in rows[1:] if row[0] == args.level and row[1] not in figures]
    if missing:
        sys.exit(f"record: the run has no figure {', '.join(missing)}")
    updated = 0
    for row in rows[1:]:
        if row[0] == args.level:
            row[2] = f"{figures[row[1]]:.6g}"
            updated += 1
    if updated == 0:
        sys.exit(f"record: {args.table} has no row of {args.level}")

    with open(args.table, "w", newline="") as text:
        csv.writer(text, lineterminator="\n").writerows(rows)
    print(f"record: {updated} figures of {args.level} from {args.report}")


if __name__ == "__main__":
    main()
