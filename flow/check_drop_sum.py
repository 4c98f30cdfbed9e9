#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

# the check is run from the source tree, which must stay free of bytecode
sys.dont_write_bytecode = True
from check_floorplan import sections  # noqa: E402


def partition_instances(def_path, levels):
    """Instances of the hardened partitions in the top's DEF, as name: level."""
    with open(def_path) as handle:
        content = handle.read()
    instances = {}
    for item in sections(content, "COMPONENTS"):
        words = item.split()
        if len(words) >= 3 and words[2] in levels:
            instances[words[1]] = words[2]
    return instances


def own_drop(run_dir):
    """The level's worst static drop in percent, from its whole run."""
    path = os.path.join(run_dir, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir", {})
    if check.get("status") != "pass":
        raise SystemExit(f"{path}: the drop check's status is {check.get('status')!r}, not a pass")
    value = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if value is None:
        raise SystemExit(f"{path}: no ir_drop_pct figure")
    return float(value)


def top_drops(ir_dir, supply, instances):
    """Worst drop in percent at each partition instance's supply terminals, per net."""
    drops = {name: {} for name in instances}
    for net, ground in (("VDD", False), ("VSS", True)):
        path = os.path.join(ir_dir, f"{net}.voltage.csv")
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
                raise SystemExit(f"{path}: unknown header {header}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(header):
                    raise SystemExit(f"{path}: row {number} has {len(row)} fields")
                if row[0] not in drops:
                    continue
                volts = float(row[-1])
                drop = volts if ground else supply - volts
                percent = 100.0 * drop / supply
                drops[row[0]][net] = max(drops[row[0]].get(net, -1.0), percent)
    for name, nets in drops.items():
        for net in ("VDD", "VSS"):
            if net not in nets:
                raise SystemExit(f"{ir_dir}: no {net} terminal of {name} in the drop analysis")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static drop summed across levels at each partition")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--runs", required=True, help="folder of the whole runs, one subfolder a level")
    parser.add_argument("--top", default="mmu_top")
    parser.add_argument("--top-run", help="the top's whole run, if not in the folder of runs")
    parser.add_argument("--levels", nargs="+", required=True, help="partition levels")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit", type=float, required=True, help="limit on the sum, in percent")
    args = parser.parse_args()

    instances = partition_instances(args.def_path, set(args.levels))
    missing = set(args.levels) - set(instances.values())
    if missing:
        raise SystemExit(f"{args.def_path}: no instance of {' '.join(sorted(missing))}")
    own = {level: own_drop(os.path.join(args.runs, level)) for level in args.levels}
    top_run = args.top_run or os.path.join(args.runs, args.top)
    top = top_drops(os.path.join(top_run, "ir"), args.supply, instances)

    failures = 0
    print(f"{'instance':<10} {'level':<14} {'top VDD':>8} {'top VSS':>8} {'own':>6} {'sum':>6}")
    for name in sorted(instances, key=lambda text: [int(part) if part.isdigit() else part
                                                     for part in re.split(r"(\d+)", text)]):
        level = instances[name]
        at_top = max(top[name].values())
        total = at_top + own[level]
        verdict = "pass" if total <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{name:<10} {level:<14} {top[name]['VDD']:7.3f}% {top[name]['VSS']:7.3f}% "
              f"{own[level]:5.2f}% {total:5.2f}%  {verdict}")
    print(f"limit {args.limit}% of {args.supply} V; {failures} of {len(instances)} over it")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
