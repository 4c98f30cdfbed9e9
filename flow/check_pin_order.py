#!/usr/bin/env python3
import argparse
import re
import sys

# the check is run from the source tree, which must stay free of bytecode
sys.dont_write_bytecode = True
from check_floorplan import sections  # noqa: E402

# DEF orientation as (x from x, x from y, y from x, y from y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def read_pins(path):
    """Signal pins of a DEF as name: (direction, layer, box), in database units."""
    with open(path) as handle:
        content = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content).groups()]
    pins = {}
    for item in sections(content, "PINS"):
        if "+ USE POWER" in item or "+ USE GROUND" in item:
            continue
        name = item.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", item).group(1).lower()
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if len(shapes) != 1 or not place:
            raise SystemExit(f"{path}: pin {name} has {len(shapes)} shapes and {'a' if place else 'no'} place")
        layer, *corners = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        xx, xy, yx, yy = ORIENTATIONS[place.group(3)]
        xs, ys = [], []
        for cx, cy in ((int(corners[0]), int(corners[1])), (int(corners[2]), int(corners[3]))):
            xs.append(x + xx * cx + xy * cy)
            ys.append(y + yx * cx + yy * cy)
        pins[name] = (direction, layer, (min(xs), min(ys), max(xs), max(ys)))
    return scale, die, pins


def read_order(path):
    rows = []
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != ["port", "bit", "direction", "layer", "x_um", "y_um", "pitch_um"]:
        raise SystemExit(f"{path}: the header line is missing or unknown")
    for number, words in enumerate(lines[1:], start=2):
        if len(words) != 7:
            raise SystemExit(f"{path}: row {number} has {len(words)} fields: {' '.join(words)}")
        rows.append(words)
    return rows


def check_edge(path, edge, scale, die, pins, failures):
    rows = read_order(path)
    edge_x = die[0] if edge == "west" else die[2]
    seen = set()
    north = None
    above = {}
    for port, bit, direction, layer, x_text, y_text, pitch_text in rows:
        name = port if bit == "-" else f"{port}[{bit}]"
        x, y = round(float(x_text) * scale), round(float(y_text) * scale)
        if name in seen:
            failures.append(f"{edge}: {name} is listed twice")
        seen.add(name)
        if north is not None and y >= north:
            failures.append(f"{edge}: {name} is not south of the pin before it")
        north = y
        pitch = round(float(pitch_text) * scale) if pitch_text != "-" else None
        expected = above[layer] - y if layer in above else None
        if pitch != expected:
            given = "-" if expected is None else f"{expected / scale:.3f}"
            failures.append(f"{edge}: {name} has pitch {pitch_text}, its positions give {given} on {layer}")
        above[layer] = y
        if name not in pins:
            failures.append(f"{edge}: {name} is not a pin of the layout")
            continue
        def_direction, def_layer, box = pins[name]
        middle = (box[1] + box[3]) / 2
        touching = box[0] if edge == "west" else box[2]
        if def_direction != direction:
            failures.append(f"{edge}: {name} is {direction} in the list, {def_direction} in the layout")
        if def_layer != layer:
            failures.append(f"{edge}: {name} is on {layer} in the list, {def_layer} in the layout")
        if x != edge_x or touching != edge_x:
            failures.append(f"{edge}: {name} is at x {x / scale:.3f} in the list, its shape at "
                            f"{box[0] / scale:.3f} to {box[2] / scale:.3f} in the layout")
        if middle != y:
            failures.append(f"{edge}: {name} is at y {y / scale:.3f} in the list, {middle / scale:.4f} in the layout")

    # every pin on the edge is listed
    for name, (_, _, box) in sorted(pins.items()):
        on_edge = box[0] == edge_x if edge == "west" else box[2] == edge_x
        if on_edge and name not in seen:
            failures.append(f"{edge}: {name} is on the edge in the layout but not in the list")
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="compares the edge pin orders with a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--west", required=True)
    parser.add_argument("--east", required=True)
    args = parser.parse_args()

    scale, die, pins = read_pins(args.def_file)
    failures = []
    counts = {edge: check_edge(path, edge, scale, die, pins, failures)
              for edge, path in (("west", args.west), ("east", args.east))}
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"pin orders against {args.def_file}: west {counts['west']} pins, east {counts['east']} pins, "
          f"{len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
