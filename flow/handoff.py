#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
PIN_ORDERS = ("pin_order_west.txt", "pin_order_east.txt")


def views(level):
    """(view, file in the level's build folder, name in the hand-off, stage)"""
    rows = [
        ("layout", "final.gds", f"{level}.gds", "gds"),
        ("abstract", f"abstract/{level}.lef", f"{level}.lef", "abstract"),
    ]
    rows += [(f"timing {corner}", f"abstract/{level}_{corner}.lib", f"{level}_{corner}.lib", "abstract")
             for corner in CORNERS]
    rows += [
        ("netlist", "final.v", f"{level}.v", "final"),
        ("parasitics", "final.spef", f"{level}.spef", "final"),
    ]
    rows += [(f"constraints {mode} {corner}", f"sdc/{level}.{mode}.{corner}.sdc", f"{level}.{mode}.{corner}.sdc", "sdc")
             for mode in MODES for corner in CORNERS]
    if level == "mmu_top":
        rows += [(f"pin order {name.split('_')[2][:-4]}", f"plan/{name}", name, "floorplan") for name in PIN_ORDERS]
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description="copies every level's views into the hand-off folder with a manifest")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    build = Path(args.build)
    out = Path(args.out)

    commit = git("describe", "--always", "--abbrev=12").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    state = f"dirty, changed: {' '.join(changed)}" if changed else "clean"

    missing = [str(build / level / source) for level in args.levels for _, source, _, _ in views(level)
               if not (build / level / source).is_file()]
    if missing:
        raise SystemExit("views missing: " + " ".join(missing))

    if out.exists():
        shutil.rmtree(out)
    rows = []
    for level in args.levels:
        (out / level).mkdir(parents=True)
        for view, source, name, stage in views(level):
            shutil.copyfile(build / level / source, out / level / name)
            stamp = sha256(build / level / f"{stage}.sha")[:16]
            rows.append((f"{level}/{name}", view, stage, stamp, sha256(out / level / name)))

    width = max(len(row[0]) for row in rows)
    view_width = max(len(row[1]) for row in rows)
    with open(out / "manifest.txt", "w") as handle:
        handle.write(f"commit {commit} ({state})\n")
        handle.write("the stamp is the sha256 of the build stage's stamp file, which hashes its inputs and settings\n\n")
        handle.write(f"{'file':<{width}}  {'view':<{view_width}}  {'stage':<9}  {'stamp':<16}  sha256\n")
        for path, view, stage, stamp, digest in rows:
            handle.write(f"{path:<{width}}  {view:<{view_width}}  {stage:<9}  {stamp}  {digest}\n")
    print(f"{len(rows)} views of {' '.join(args.levels)} in {out}, commit {commit} ({'dirty' if changed else 'clean'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
