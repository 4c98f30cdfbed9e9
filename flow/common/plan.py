import json
import math
import os
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# first track and pitch of the pin layers (platform make_tracks)
TRACKS = {
    "M4": {"offset": 0.012, "pitch": 0.048, "vertical": False},
    "M5": {"offset": 0.012, "pitch": 0.048, "vertical": True},
    "M6": {"offset": 0.016, "pitch": 0.064, "vertical": False},
}


def setting(name, default=None, kind=float):
    value = os.environ.get(name, "")
    if value.strip() == "":
        if default is None:
            raise SystemExit(f"{name} is not set")
        return default
    return kind(value)


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 4)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def load(path):
    with open(path) as text:
        return json.load(text)


class Outline:
    def __init__(self, core_width, core_height, margin):
        self.margin = margin
        self.core_width = snap(core_width, SITE_WIDTH, up=True)
        self.core_height = snap(core_height, 2 * ROW_HEIGHT, up=True)
        self.core = (margin, margin, margin + self.core_width, margin + self.core_height)
        self.die = (0.0, 0.0, self.core[2] + margin, self.core[3] + margin)

    def core_area(self):
        return self.core_width * self.core_height

    def tcl(self):
        die = " ".join(f"{value:.3f}" for value in self.die)
        core = " ".join(f"{value:.3f}" for value in self.core)
        return f"initialize_floorplan -site $::env(PLACE_SITE) -die_area {{{die}}} -core_area {{{core}}}\n"


def frozen_outline():
    """The outline of the RTL freeze, kept whatever synthesis gives."""
    margin = setting("CORE_MARGIN")
    width = setting("DIE_WIDTH")
    height = setting("DIE_HEIGHT")
    outline = Outline(width - 2 * margin, height - 2 * margin, margin)
    if abs(outline.die[2] - width) > 1e-6 or abs(outline.die[3] - height) > 1e-6:
        raise SystemExit(f"the outline {width:g} x {height:g} um is off the site and row grid")
    return outline


def pins_on_edge(ports, outline, side, layer):
    """Spread the ports in their given order along one die edge, on the layer's tracks."""
    track = TRACKS[layer]
    lx, ly, ux, uy = outline.die
    along_x = side in ("north", "south")
    if along_x != track["vertical"]:
        raise SystemExit(f"{layer} has no tracks across the {side} edge")
    low, high = (lx, ux) if along_x else (ly, uy)
    low += 2.0
    high -= 2.0
    slots = int((high - low) / track["pitch"])
    step = slots // max(len(ports), 1)
    if step < 2:
        raise SystemExit(f"{len(ports)} pins do not fit on the {side} edge at two tracks apart")
    first = low + (slots - step * (len(ports) - 1)) // 2 * track["pitch"]
    lines = []
    for index, port in enumerate(ports):
        position = first + index * step * track["pitch"]
        position = snap(position - track["offset"], track["pitch"]) + track["offset"]
        edge = {"north": uy, "south": ly, "east": ux, "west": lx}[side]
        x, y = (position, edge) if along_x else (edge, position)
        lines.append(
            f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n"
        )
    return lines


def signal_ports(design):
    return [port for port in design["ports"] if port["use"] == "SIGNAL" or port["use"] == "CLOCK"]


def order_ports(ports, first_groups=(), centre=("clk",)):
    """Keep the netlist's order within groups, with the clock in the middle of the
    edge and each scan_in/scan_out pair spread out over the stretch of its chain."""
    names = [port["name"] for port in ports]
    middle = [name for name in names if name in centre]
    scan = {}
    for name in names:
        match = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if match:
            scan.setdefault(int(match.group(2)), []).append(name)
    spread = {name for pair in scan.values() for name in pair}
    rest = [name for name in names if name not in centre and name not in spread]
    ordered = sorted(rest, key=lambda name: group_rank(name, first_groups))
    half = len(ordered) // 2
    ordered = ordered[:half] + middle + ordered[half:]
    chains = sorted(scan)
    for index, chain in reversed(list(enumerate(chains))):
        place = round((index + 0.5) * len(ordered) / len(chains))
        ordered[place:place] = sorted(scan[chain])
    return ordered


def group_rank(name, first_groups):
    for rank, prefix in enumerate(first_groups):
        if name.startswith(prefix):
            return rank
    return len(first_groups)


def write(path, lines):
    with open(path, "w") as text:
        text.writelines(lines)
