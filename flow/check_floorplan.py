#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# floorplan and scan targets of each partition
TARGETS = {
    "link_bank": {"utilization": 62, "macros": 8, "pin_side": "north", "top_layer": "M6"},
    "victim_select": {"utilization": 60, "macros": 0, "pin_side": "north", "top_layer": "M6"},
}
UTILIZATION_TOLERANCE = 3.0
PLACED_UTILIZATION_MAX = 80.0
CHAIN_LENGTH_MAX = 1000
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# DEF orientation of a macro whose pins (on its west edge in the LEF) face east, and west
PINS_EAST = "FN"
PINS_WEST = "N"


def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(def_text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", def_text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as text:
        content = text.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content).groups()]
    components = []
    for item in sections(content, "COMPONENTS"):
        name, master = item.split()[1:3]
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if match:
            x, y, orient = match.groups()
            components.append((name, master, float(x) / scale, float(y) / scale, orient))
        else:
            components.append((name, master, None, None, None))
    pins = []
    for item in sections(content, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+ USE (\S+)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if place:
            pins.append((name, use.group(1) if use else "SIGNAL", layer.group(1),
                         float(place.group(1)) / scale, float(place.group(2)) / scale))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M)
    core = [min(float(row[0]) for row in rows) / scale, min(float(row[1]) for row in rows) / scale]
    soft = []
    for item in sections(content, "BLOCKAGES"):
        match = re.search(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            soft.append([float(value) / scale for value in match.groups()])
    layers = set(re.findall(r"^\s+\+ (?:ROUTED|NEW|FIXED) (M\d)", content, re.M))
    layers |= set(re.findall(r"\+ LAYER (M\d)", content))
    return {"die": die, "components": components, "pins": pins, "core_origin": core,
            "soft": soft, "layers": layers, "text": content}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def edge_of(point, die, tolerance=0.5):
    x, y = point
    lx, ly, ux, uy = die
    if abs(y - uy) <= tolerance:
        return "north"
    if abs(y - ly) <= tolerance:
        return "south"
    if abs(x - ux) <= tolerance:
        return "east"
    if abs(x - lx) <= tolerance:
        return "west"
    return "inside"


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file", help="placed DEF; default the level's place.def")
    parser.add_argument("--chains", help="scan order file; default the level's scan_chains.txt")
    args = parser.parse_args()

    if args.level not in TARGETS:
        raise SystemExit(f"no floorplan targets for {args.level}")
    target = TARGETS[args.level]
    settings = read_config(f"flow/{args.level}/config.mk")
    out = os.path.join(args.build, args.level)
    placed = read_def(args.def_file or os.path.join(out, "place.def"))
    floorplan = read_def(os.path.join(out, "floorplan.def"))
    sizes = read_lef_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    report = Report()

    # settings against the targets
    report.check(float(settings.get("CORE_UTILIZATION", 0)) == target["utilization"],
                 f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')} is the target {target['utilization']}")
    report.check(settings.get("MAX_ROUTING_LAYER") == target["top_layer"],
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} is {target['top_layer']}")
    report.check(settings.get("PIN_SIDE") == target["pin_side"],
                 f"PIN_SIDE {settings.get('PIN_SIDE')} is {target['pin_side']}")

    # macros: count, keep-outs, facing pairs on the edge away from the pins
    halo = float(settings.get("MACRO_HALO", 1.5))
    channel = float(settings.get("MACRO_CHANNEL", 0))
    macros = sorted((c for c in placed["components"] if c[1].startswith("fakeregfile")), key=lambda c: c[2])
    report.check(len(macros) == target["macros"], f"{len(macros)} macros, target {target['macros']}")
    boxes = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    core_south = placed["core_origin"][1]
    far_edge = all(abs(m[3] - core_south) < 0.01 for m in macros)
    report.check(far_edge, "macros sit on the core edge opposite the pins")
    for index in range(0, len(macros) - 1, 2):
        left, right = macros[index], macros[index + 1]
        gap = right[2] - (left[2] + sizes[left[1]][0])
        report.check(left[4] == PINS_EAST and right[4] == PINS_WEST and gap >= channel - 0.06,
                     f"pair {left[0]} {left[4]} / {right[0]} {right[4]}: pins face a {gap:.2f} um channel")
    intruders = []
    for name, master, x, y, orient in placed["components"]:
        if master.startswith("fakeregfile") or master.startswith(PHYSICAL_CELLS) or master not in sizes or x is None:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        intruders += [name for box in boxes if overlaps(cell, box)]
    report.check(not intruders, f"no cell inside a macro keep-out of {halo} um ({len(intruders)} found)")
    if macros:
        report.check(len(placed["soft"]) >= len(macros) // 2, f"{len(placed['soft'])} channels kept for hold buffers")

    # utilization at the floorplan and after placement
    lx, ly, ux, uy = placed["die"]
    margin = placed["core_origin"][0] - lx
    core_area = (ux - lx - 2 * margin) * (uy - ly - 2 * margin)
    reserved = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    reserved += sum((s[2] - s[0]) * (s[3] - s[1]) for s in placed["soft"])
    for stage, design in (("floorplan", floorplan), ("place", placed)):
        area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in design["components"]
                   if c[1] in sizes and not c[1].startswith(PHYSICAL_CELLS) and not c[1].startswith("fakeregfile"))
        utilization = 100 * area / (core_area - reserved)
        if stage == "floorplan":
            report.check(abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
                         f"floorplan utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE} of {target['utilization']}%")
        else:
            report.check(utilization <= PLACED_UTILIZATION_MAX,
                         f"placed utilization {utilization:.1f}% at most {PLACED_UTILIZATION_MAX}%")

    # pins: signal pins on the hub edge, supply pins on the top layer
    top = LAYERS.index(target["top_layer"])
    stray = [p[0] for p in placed["pins"] if p[1] == "SIGNAL" and edge_of((p[3], p[4]), placed["die"]) != target["pin_side"]]
    report.check(not stray, f"every signal pin on the {target['pin_side']} edge ({len(stray)} elsewhere)")
    supplies = [p for p in placed["pins"] if p[1] in ("POWER", "GROUND")]
    report.check(supplies and all(p[2] == target["top_layer"] for p in supplies),
                 f"supply pins on {target['top_layer']}")
    high = sorted(layer for layer in placed["layers"] if LAYERS.index(layer) > top)
    report.check(not high, f"nothing above {target['top_layer']} ({' '.join(high) or 'none'})")

    # scan: every flop a scan flop, in one chain, chains short, no synchronizer at an end
    flops = {c[0] for c in placed["components"] if c[1].startswith("SDFH")}
    plain = [c[0] for c in placed["components"] if c[1].startswith(("DFF", "DHL", "DLL"))]
    report.check(not plain, f"no flop without scan ({len(plain)} found)")
    chains = {}
    current = None
    with open(args.chains or os.path.join(out, "scan_chains.txt")) as text:
        for line in text:
            if line.startswith("chain"):
                current = int(line.split()[1])
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.strip())
    ports = {p[0] for p in placed["pins"] if p[0].startswith("scan_in[")}
    report.check(len(chains) == len(ports), f"{len(chains)} chains for {len(ports)} scan_in ports")
    stitched = [name for members in chains.values() for name in members]
    report.check(set(stitched) == flops and len(stitched) == len(flops),
                 f"{len(stitched)} flops in chains, {len(flops)} scan flops placed")
    longest = max((len(members) for members in chains.values()), default=0)
    report.check(longest <= CHAIN_LENGTH_MAX, f"longest chain {longest} at most {CHAIN_LENGTH_MAX}")
    sync = settings.get("SCAN_SYNC_PATTERN", "").replace("*", ".*")
    ends = [i for i, members in chains.items() if members and sync and re.fullmatch(sync, members[-1])]
    report.check(not ends, f"no chain ends on a synchronizer's first stage ({len(ends)} do)")

    print(f"{args.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
