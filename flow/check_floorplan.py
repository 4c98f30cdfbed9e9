#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# floorplan and scan targets of each partition
TARGETS = {
    "link_bank": {"utilization": 62, "outline": (188.352, 150.12), "macros": 8, "pin_side": "north",
                  "top_layer": "M6"},
    "victim_select": {"utilization": 60, "outline": (95.04, 76.14), "macros": 0, "pin_side": "north",
                      "top_layer": "M6"},
}
TOP_TARGETS = {
    "aspect": 1.6,
    "outline": (585.792, 366.12),
    "partitions": {"link_bank": 4, "victim_select": 1},
    "north_row": ("u_bank2", "u_bank3"),
    "counters": 3,
    "channel_max": 12.0,
    "monitor": {"size": 24.0, "x": 0.30, "y": 0.65, "layers": ["M1", "M2", "M3", "M4", "M5", "M6"]},
    "pin_sides": {"ing": "west", "egr": "east", "s_axi_": "north", "aclk": "north", "aresetn": "north",
                  "scan_": "south", "clk": "south", "rst_n": "south"},
    "top_layer": "M7",
}
ASPECT_TOLERANCE = 0.01
SITE_TOLERANCE = 0.5
UTILIZATION_TOLERANCE = 3.0
PLACED_UTILIZATION_MAX = 80.0
CHAIN_LENGTH_MAX = 1000
SLVT_SHARE_MAX = 35.0
# a macro row may stand up to four cell rows off the core edge, so that its pins meet the M4 tracks
MACRO_EDGE_LIFT = 1.08
KEEP_OUT_TOLERANCE = 0.001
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
    hard = []
    routing_blockages = {}
    for item in sections(content, "BLOCKAGES"):
        match = re.search(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            soft.append([float(value) / scale for value in match.groups()])
        match = re.search(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            hard.append([float(value) / scale for value in match.groups()])
        match = re.search(r"LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            routing_blockages.setdefault(match.group(1), []).append(
                [float(value) / scale for value in match.groups()[1:]])
    layers = set(re.findall(r"^\s+\+ (?:ROUTED|NEW|FIXED) (M\d)", content, re.M))
    # the non-default rules name every layer whether or not a wire uses it
    wiring = re.sub(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", "", content, flags=re.S | re.M)
    layers |= set(re.findall(r"\+ LAYER (M\d)", wiring))
    layers |= set(re.findall(r"^\s+NEW (M\d)", wiring, re.M))
    return {"die": die, "components": components, "pins": pins, "core_origin": core,
            "soft": soft, "hard": hard, "routing_blockages": routing_blockages, "layers": layers,
            "text": content}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def outline_check(report, settings, die, outline):
    """The die and the flow's settings keep the outline of the RTL freeze."""
    lx, ly, ux, uy = die
    setting = (float(settings.get("DIE_WIDTH", 0)), float(settings.get("DIE_HEIGHT", 0)))
    report.check(setting == outline, f"DIE_WIDTH x DIE_HEIGHT {setting[0]:g} x {setting[1]:g} um is the frozen "
                                     f"outline {outline[0]:g} x {outline[1]:g} um")
    report.check(abs(ux - lx - outline[0]) < 1e-3 and abs(uy - ly - outline[1]) < 1e-3,
                 f"die {ux - lx:.3f} x {uy - ly:.3f} um is the frozen outline")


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


def check_threshold_mix(report, placed):
    cells = [c[1] for c in placed["components"]
             if c[1].endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")) and not c[1].startswith(PHYSICAL_CELLS)]
    share = 100 * sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
    report.check(cells and share <= SLVT_SHARE_MAX, f"SLVT {share:.1f}% of {len(cells)} cells, at most {SLVT_SHARE_MAX}%")


def check_scan(report, placed, settings, chain_file, through=0):
    flops = {c[0] for c in placed["components"] if c[1].startswith("SDFH")}
    plain = [c[0] for c in placed["components"] if c[1].startswith(("DFF", "DHL", "DLL"))]
    report.check(not plain, f"no flop without scan ({len(plain)} found)")
    chains = {}
    clocks = {}
    current = None
    with open(chain_file) as text:
        for line in text:
            if line.startswith("chain"):
                words = line.split()
                current = int(words[1])
                chains[current] = []
                clocks[current] = words[5:]
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.strip())
    ports = {p[0] for p in placed["pins"] if p[0].startswith("scan_in[")}
    expected = len(ports) - through
    missing = [index for index in chains if f"scan_in[{index}]" not in ports]
    report.check(len(chains) == expected and not missing,
                 f"{len(chains)} chains on their own scan_in ports, {expected} expected")
    stitched = [name for members in chains.values() for name in members]
    report.check(set(stitched) == flops and len(stitched) == len(flops),
                 f"{len(stitched)} flops in chains, {len(flops)} scan flops placed")
    longest = max((len(members) for members in chains.values()), default=0)
    report.check(longest <= CHAIN_LENGTH_MAX, f"longest chain {longest} at most {CHAIN_LENGTH_MAX}")
    mixed = [index for index, names in clocks.items() if len(names) != 1]
    report.check(not mixed, f"every chain on one clock ({len(mixed)} mixed)")
    sync = settings.get("SCAN_SYNC_PATTERN", "").replace("*", ".*")
    ends = [i for i, members in chains.items()
            if members and sync and re.fullmatch(sync, members[-1].replace("\\", ""))]
    report.check(not ends, f"no chain ends on a synchronizer's first stage ({len(ends)} do)")


def check_top(args):
    target = TOP_TARGETS
    settings = read_config("flow/mmu_top/config.mk")
    out = os.path.join(args.build, "mmu_top")
    placed = read_def(args.def_file or os.path.join(out, "place.def"))
    sizes = read_lef_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    for level in target["partitions"]:
        sizes.update(read_lef_sizes(os.path.join(args.build, level, "abstract")))
    report = Report()

    # outline
    lx, ly, ux, uy = placed["die"]
    width, height = ux - lx, uy - ly
    outline_check(report, settings, placed["die"], target["outline"])
    report.check(abs(width / height - target["aspect"]) <= ASPECT_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um, aspect {width / height:.3f} (target {target['aspect']})")
    report.check(settings.get("MAX_ROUTING_LAYER") == target["top_layer"],
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} is {target['top_layer']}")

    # process monitor site: no cells, no wires on M1 to M6
    monitor = target["monitor"]
    centre = (lx + monitor["x"] * width, ly + monitor["y"] * height)
    half = monitor["size"] / 2
    site = [centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half]

    def covers(box):
        return all(abs(box[i] - site[i]) <= SITE_TOLERANCE for i in range(4))

    report.check(any(covers(box) for box in placed["hard"]),
                 f"placement blockage on the monitor site at {site[0]:.1f} {site[1]:.1f}")
    for layer in monitor["layers"]:
        report.check(any(covers(box) for box in placed["routing_blockages"].get(layer, [])),
                     f"{layer} blockage on the monitor site")
    inside = []
    boxes = {}
    for name, master, x, y, orient in placed["components"]:
        if master not in sizes or x is None:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        boxes[name] = (x, y, x + cell_width, y + cell_height, master, orient)
        if overlaps((x, y, x + cell_width, y + cell_height), site):
            inside.append(name)
    report.check(not inside, f"no cell or macro on the monitor site ({len(inside)} found)")

    # partitions: south row upright, north row mirrored, pin edges facing the hub band
    for master, count in target["partitions"].items():
        found = [name for name, box in boxes.items() if box[4] == master]
        report.check(len(found) == count, f"{len(found)} instances of {master}, target {count}")
    partitions = {name: box for name, box in boxes.items() if box[4] in target["partitions"]}
    middle = ly + height / 2
    for name, box in sorted(partitions.items()):
        north = name in target["north_row"]
        expected = "FS" if north else "N"
        faces = box[1] >= middle if north else box[3] <= middle
        report.check(box[5] == expected and faces,
                     f"{name} {box[5]} in the {'north' if north else 'south'} row, pin edge toward the hub")

    # plain channels between partitions side by side in one row
    for row in (True, False):
        members = sorted((box for name, box in partitions.items() if (name in target["north_row"]) == row),
                         key=lambda box: box[0])
        for left, right in zip(members, members[1:]):
            gap = right[0] - left[2]
            report.check(0 <= gap <= target["channel_max"],
                         f"channel {gap:.3f} um between partitions at x {left[2]:.1f}, at most {target['channel_max']}")

    # counter macros on the north edge, upright or mirrored about y only
    counters = [box for box in boxes.values() if box[4].startswith("fakeregfile")]
    report.check(len(counters) == target["counters"], f"{len(counters)} counter macros, target {target['counters']}")
    core_north = max(box[3] for box in counters) if counters else 0
    report.check(all(box[5] in ("N", "FN") and abs(box[3] - core_north) < 0.01 for box in counters)
                 and uy - core_north < 25.0, "counter macros in one row on the north edge, pins east or west")

    # pins by interface
    stray = []
    for name, use, layer, x, y in placed["pins"]:
        if use != "SIGNAL":
            continue
        side = next((side for prefix, side in target["pin_sides"].items()
                     if name == prefix or (prefix.endswith("_") and name.startswith(prefix))
                     or (prefix in ("ing", "egr") and name.startswith(prefix))), None)
        if side is None or edge_of((x, y), placed["die"]) != side:
            stray.append(name)
        elif LAYERS.index(layer) > LAYERS.index(target["top_layer"]):
            stray.append(name)
    report.check(not stray, f"every signal pin on its interface's edge at or below {target['top_layer']} "
                 f"({len(stray)} not: {' '.join(stray[:5])})")

    # the partitions' chains pass through the top's ports without flops of the top
    package = open("rtl/pkg/mmu_pkg.sv").read()
    counts = {name: int(re.search(rf"{name} = (\d+);", package).group(1))
              for name in ("BANK_CHAINS", "SELECT_CHAINS")}
    through = target["partitions"]["link_bank"] * counts["BANK_CHAINS"] + counts["SELECT_CHAINS"]
    check_threshold_mix(report, placed)
    check_scan(report, placed, settings, args.chains or os.path.join(out, "scan_chains.txt"), through)
    print(f"mmu_top: {report.failures} failed")
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file", help="placed DEF; default the level's place.def")
    parser.add_argument("--chains", help="scan order file; default the level's scan_chains.txt")
    args = parser.parse_args()

    if args.level == "mmu_top":
        return check_top(args)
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
    outline_check(report, settings, placed["die"], target["outline"])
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
    far_edge = all(0 <= m[3] - core_south <= MACRO_EDGE_LIFT for m in macros)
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
        inner = [(b[0] + KEEP_OUT_TOLERANCE, b[1] + KEEP_OUT_TOLERANCE, b[2] - KEEP_OUT_TOLERANCE, b[3] - KEEP_OUT_TOLERANCE)
                 for b in boxes]
        intruders += [name for box in inner if overlaps(cell, box)]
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

    check_threshold_mix(report, placed)
    check_scan(report, placed, settings, args.chains or os.path.join(out, "scan_chains.txt"))

    print(f"{args.level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
