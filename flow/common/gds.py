#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def count_def_vias(path):
    via = re.compile(r"\)\s+(?!NEW\b|MASK\b|RECT\b|VIRTUAL\b)[A-Za-z]\w*")
    count = 0
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                count += len(via.findall(line))
    return count


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the technology file names its LEF relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with a warning only, so
    # every LEF is given here by its full path
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds: expected one top cell in {args.def_file}, found {[cell.name for cell in top]}")
    top = top[0]

    # a via that the reader can't resolve is dropped with a warning only, so
    # the signal vias of the DEF are counted against those that were read
    expected = count_def_vias(args.def_file)
    read = sum(instance.size() for instance in top.each_inst() if not instance.cell.is_ghost_cell())
    print(f"gds: {expected} vias on signal nets in the DEF, {read} via instances read")
    if read < expected:
        sys.exit(f"gds: {expected - read} or more vias of {args.def_file} were lost")

    # cell layouts go into the empty cells of the same name
    for path in args.gds:
        layout.read(os.path.abspath(path))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    allowed_empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            allowed_empty.append(cell.name)
        else:
            empty.append(cell.name)
    for name in sorted(allowed_empty):
        print(f"gds: {name} has no layout, allowed")
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # no time stamps in the library and structure records, so that streaming an unchanged
    # layout again gives the same bytes and the top's level check still matches them
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"gds: wrote {args.output} with top cell {top.name}, {len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
