#!/usr/bin/env python3
import sys
from pathlib import Path

# slacks are read to a thousandth of a ps, and may differ by one in the last digit
TOLERANCE = 0.0015


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[2] == "none":
            figures[(words[0], words[1])] = None
        elif len(words) == 6:
            side, group, slack, credit, start, end = words
            figures[(side, group)] = (float(slack), float(credit), start, end)
        else:
            raise SystemExit(f"{path}: unreadable line: {line}")
    if not figures:
        raise SystemExit(f"{path}: no figures")
    return figures


def uncredited(side, slack, credit):
    """Slack without the reconvergence credit, which adds to setup and hold slack alike."""
    return slack - credit if side == "max" else slack + credit


def main():
    folder = Path(sys.argv[1])
    runs = sorted(path.name[:-len(".project.txt")] for path in folder.glob("*.project.txt"))
    if not runs:
        raise SystemExit(f"no timing figures in {folder}")

    print(f"{'run':<26} {'side':<4} {'paths':<8} {'project':>9} {'plain':>9} {'credit':>7}  result")
    differ = 0
    for run in runs:
        handoff_path = folder / f"{run}.handoff.txt"
        if not handoff_path.is_file():
            print(f"{run:<26} no figures from the hand-off views")
            differ += 1
            continue
        project = read_figures(folder / f"{run}.project.txt")
        handoff = read_figures(handoff_path)
        for key in sorted(set(project) | set(handoff)):
            side, group = key
            mine, theirs = project.get(key), handoff.get(key)
            if mine is None and theirs is None and key in project and key in handoff:
                print(f"{run:<26} {side:<4} {group:<8} {'-':>9} {'-':>9} {'-':>7}  no path in either")
                continue
            if mine is None or theirs is None:
                print(f"{run:<26} {side:<4} {group:<8} {'missing':>9}  DIFFERENT: a path on one side only")
                differ += 1
                continue
            same_path = mine[2:] == theirs[2:]
            gap = uncredited(side, mine[0], mine[1]) - uncredited(side, theirs[0], theirs[1])
            credit = (mine[0] - theirs[0])
            if same_path and abs(gap) <= TOLERANCE:
                result = "same path, same slack" if abs(credit) <= TOLERANCE else "same path, slack less the credit"
            else:
                differ += 1
                result = "DIFFERENT: " + ("" if same_path else f"{theirs[2]} to {theirs[3]}, ") + f"{gap:+.3f} ps"
            print(f"{run:<26} {side:<4} {group:<8} {mine[0]:>9.3f} {theirs[0]:>9.3f} {credit:>7.3f}  {result}"
                  + (f"  ({mine[2]} to {mine[3]})" if not same_path else ""))
    print(f"{len(runs)} runs, {differ} differences")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
