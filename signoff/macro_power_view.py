#!/usr/bin/env python3
"""Write a copy of a macro Liberty file without its internal_power groups.

The kit's fakeregfile view carries placeholder internal power. Power runs add
a fixed figure for each macro instead, so they read this copy.
"""
import re
import sys


def strip_groups(text, group):
    pattern = re.compile(r"^[ \t]*" + group + r"\s*\([^)]*\)\s*\{", re.MULTILINE)
    pieces = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if end >= len(text):
                raise SystemExit(f"unbalanced braces in {group} at offset {match.start()}")
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_end = text.find("\n", end)
        pieces.append(text[position:match.start()])
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_power_view.py KIT_LIB OUT_LIB")
    with open(sys.argv[1]) as source:
        text = source.read()
    stripped, removed = strip_groups(text, "internal_power")
    if removed == 0:
        raise SystemExit(f"{sys.argv[1]}: no internal_power group found")
    if stripped.count("{") != stripped.count("}"):
        raise SystemExit(f"{sys.argv[1]}: braces no longer balance after stripping")
    with open(sys.argv[2], "w") as target:
        target.write(stripped)
    print(f"{sys.argv[2]}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
