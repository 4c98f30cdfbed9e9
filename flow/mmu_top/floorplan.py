#!/usr/bin/env python3
import json
import math
import os
import re
import sys
from pathlib import Path

# the helpers are imported from the source tree, which must stay free of bytecode
sys.dont_write_bytecode = True
import pins  # noqa: E402
import ports  # noqa: E402

ASPECT = 1.6
HUB_LOW = 0.43
HUB_HIGH = 0.57
MONITOR_CENTER = (0.30, 0.65)
MONITOR_SIZE = 24.0

# partition origins on a common multiple of the M3, M5, M7 and site pitches
GRID = 1.728
ROW = 0.27
EDGE = 5.184
CHANNEL = 10.368
CHANNEL_LIMIT = 12.0
MONITOR_GAP = 5.184
CORE_MARGIN = 2.16
TOP_UTILIZATION = 0.60

COUNTER_MACRO = "fakeregfile_128x64"
COUNTER_PIN_CHANNEL = 10.368
COUNTER_BACK_GAP = 5.184
COUNTER_WEST = 36.288
COUNTER_PIN_INSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012

# east-west wiring in the hub band: tracks on M2, M4 and M6, of which half
# are taken as usable beside rails, straps and vias
HUB_LAYERS = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
HUB_TRACK_SHARE = 0.5
SHARED_PORTS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")

BUMP_PITCH = 40.0
BUMP_PAD = 16.0


def floor_to(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def ceil_to(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def between_pin_tracks(x, width, orient):
    """x moved east by under a pitch, so that the counter macro's pin column lies
    midway between two M5 tracks. A via on a track through the pins puts its M4
    enclosure against the supply bars just inside them."""
    column = width - COUNTER_PIN_INSET if orient == "MY" else COUNTER_PIN_INSET
    tracks = math.ceil((x + column - M5_OFFSET) / M5_PITCH - 0.5 - 1e-9) + 0.5
    return round(tracks * M5_PITCH + M5_OFFSET - column, 4)


def layout(height, bank, select, counter):
    width = round(height * ASPECT, 4)
    hub_low = floor_to(HUB_LOW * height, ROW)
    hub_high = ceil_to(HUB_HIGH * height, ROW)
    monitor_x = MONITOR_CENTER[0] * width
    # The site is centred on a row boundary, so that its edges lie 0.12 um from
    # the nearest rails. An edge just above a boundary leaves that row's M2
    # rail inside the site's obstruction.
    monitor_y = round(CORE_MARGIN + round((MONITOR_CENTER[1] * height - CORE_MARGIN) / ROW) * ROW, 4)
    monitor = (
        round(monitor_x - MONITOR_SIZE / 2, 4),
        round(monitor_y - MONITOR_SIZE / 2, 4),
        round(monitor_x + MONITOR_SIZE / 2, 4),
        round(monitor_y + MONITOR_SIZE / 2, 4),
    )

    north_y = ceil_to(hub_high, GRID)
    bank2_x = floor_to(width - EDGE - bank[0], GRID)
    bank3_x = floor_to(bank2_x - CHANNEL - bank[0], GRID)

    select_x = floor_to((width - select[0]) / 2, GRID)
    select_y = floor_to(hub_low - select[1], GRID)
    south_y = floor_to(hub_low - bank[1], GRID)
    bank0_x = floor_to(select_x - CHANNEL - bank[0], GRID)
    bank1_x = ceil_to(select_x + select[0] + CHANNEL, GRID)

    counter_y = floor_to(height - EDGE - counter[1], GRID)
    counter_x0 = COUNTER_WEST
    counter_x1 = ceil_to(counter_x0 + counter[0] + COUNTER_PIN_CHANNEL, GRID)
    counter_x2 = ceil_to(counter_x1 + counter[0] + COUNTER_BACK_GAP, GRID)

    placements = {
        "u_bank0": (bank0_x, south_y, "R0", bank),
        "u_select": (select_x, select_y, "R0", select),
        "u_bank1": (bank1_x, south_y, "R0", bank),
        "u_bank3": (bank3_x, north_y, "MX", bank),
        "u_bank2": (bank2_x, north_y, "MX", bank),
    }
    counters = [
        (between_pin_tracks(counter_x0, counter[0], "MY"), counter_y, "MY"),
        (between_pin_tracks(counter_x1, counter[0], "R0"), counter_y, "R0"),
        (between_pin_tracks(counter_x2, counter[0], "MY"), counter_y, "MY"),
    ]

    channels = {
        "u_bank3 to u_bank2": round(bank2_x - bank3_x - bank[0], 4),
        "u_bank0 to u_select": round(select_x - bank0_x - bank[0], 4),
        "u_select to u_bank1": round(bank1_x - select_x - select[0], 4),
    }
    checks = {
        "north row fits under the north edge": north_y + bank[1] <= height - EDGE,
        "south row fits above the south edge": min(south_y, select_y) >= EDGE,
        "u_bank3 clears the monitor site": bank3_x >= monitor[2] + MONITOR_GAP,
        "u_bank0 inside the west edge": bank0_x >= EDGE,
        "u_bank1 inside the east edge": bank1_x + bank[0] <= width - EDGE,
        "monitor site above the hub band": monitor[1] >= hub_high + MONITOR_GAP,
        "counter macros clear the monitor site": counter_y >= monitor[3] + MONITOR_GAP
        or counters[2][0] + counter[0] + MONITOR_GAP <= monitor[0],
        "channels within the limit": all(value <= CHANNEL_LIMIT for value in channels.values()),
    }
    return {
        "die": (0.0, 0.0, width, height),
        "core": (CORE_MARGIN, CORE_MARGIN, round(width - CORE_MARGIN, 4), round(height - CORE_MARGIN, 4)),
        "hub": (0.0, hub_low, width, hub_high),
        "monitor": monitor,
        "north_west": (0.0, hub_high, round(bank3_x - CHANNEL, 4), height),
        "placements": placements,
        "counters": counters,
        "channels": channels,
        "checks": checks,
    }


def bumps(width, height):
    step = BUMP_PITCH / 2
    margin = BUMP_PAD / 2 + 2.0
    # even counts of rows and columns give VDD and VSS the same number of bumps
    columns = (int((width - 2 * margin) // step) + 1) // 2 * 2
    rows = (int((height - 2 * margin) // step) + 1) // 2 * 2
    x0 = round((width - step * (columns - 1)) / 2, 3)
    y0 = round((height - step * (rows - 1)) / 2, 3)
    result = []
    for row in range(rows):
        for column in range(columns):
            if row % 2 != column % 2:
                continue
            net = "VDD" if row % 2 == 0 else "VSS"
            result.append((net, round(x0 + column * step, 3), round(y0 + row * step, 3)))
    return x0, y0, result


def free_area(plan, counter):
    die = plan["die"]
    used = sum(size[0] * size[1] for _, _, _, size in plan["placements"].values())
    used += len(plan["counters"]) * counter[0] * counter[1]
    used += MONITOR_SIZE * MONITOR_SIZE
    return die[2] * die[3] - used


def signal_count(module):
    return sum(width for name, _, width in ports.module_ports(module) if name not in SHARED_PORTS)


def hub_wiring(plan):
    """Tracks across the hub band against the nets that cross its middle."""
    die = plan["die"]
    hub = plan["hub"]
    middle = die[2] / 2
    supply = sum((hub[3] - hub[1]) / pitch for pitch in HUB_LAYERS.values()) * HUB_TRACK_SHARE
    top = ports.module_ports("mmu_top")
    east = sum(width for name, _, width in top if name.startswith("egr"))
    west = sum(width for name, _, width in top if name.startswith("ing"))
    modules = {"u_select": "victim_select"}
    for name, (x, _, _, size) in plan["placements"].items():
        count = signal_count(modules.get(name, "link_bank"))
        if x + size[0] > middle:
            east += count
        if x < middle:
            west += count
    return int(supply), max(east, west)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def partition_sizes(design):
    sizes = {}
    for macro in design["macros"]:
        if macro["master"] in ("link_bank", "victim_select"):
            size = (macro["width"], macro["height"])
            if sizes.setdefault(macro["master"], size) != size:
                raise SystemExit(f"copies of {macro['master']} differ in size")
    return sizes["link_bank"], sizes["victim_select"]


def main():
    design_file, outline_file, placement_file = (Path(name) for name in sys.argv[1:4])
    design = json.loads(design_file.read_text())
    plan_dir = outline_file.parent

    bank, select = partition_sizes(design)
    counters = sorted((macro for macro in design["macros"] if macro["master"] == COUNTER_MACRO),
                      key=lambda macro: natural_key(macro["name"]))
    if len(counters) != 3:
        raise SystemExit(f"expected 3 counter macros at the top, found {len(counters)}")
    counter = (counters[0]["width"], counters[0]["height"])
    top_area = design["stdcell_area"]

    # the outline of the RTL freeze, kept whatever synthesis gives
    height = float(os.environ["DIE_HEIGHT"])
    plan = layout(height, bank, select, counter)
    width = plan["die"][2]
    if abs(width - float(os.environ["DIE_WIDTH"])) > 1e-6:
        raise SystemExit(f"a {height:g} um tall die is {width:g} um wide at {ASPECT}:1, not {os.environ['DIE_WIDTH']}")
    plan["checks"]["top cells within the top utilization"] = free_area(plan, counter) * TOP_UTILIZATION >= top_area
    failed = [name for name, passed in plan["checks"].items() if not passed]
    if failed:
        raise SystemExit("the frozen outline breaks the floorplan rules: " + ", ".join(failed))
    x0, y0, bump_list = bumps(width, height)

    record = {key: plan[key] for key in ("die", "core", "hub", "monitor", "north_west", "channels")}
    record["placements"] = {
        name: {"x": x, "y": y, "orient": orient, "width": size[0], "height": size[1]}
        for name, (x, y, orient, size) in plan["placements"].items()
    }
    record["counters"] = [{"name": macro["name"], "x": x, "y": y, "orient": orient}
                          for macro, (x, y, orient) in zip(counters, plan["counters"])]
    (plan_dir / "floorplan.json").write_text(json.dumps(record, indent=2) + "\n")

    # pins follow the RTL's port order, buses from bit 0 up
    netlist_names = {port["name"] for port in design["ports"] if port["use"] in ("SIGNAL", "CLOCK")}
    names = [name for name, _ in ports.bits(ports.module_ports("mmu_top")) if name in netlist_names]
    names += sorted(netlist_names - set(names))
    values = ports.package_values()
    chains = (values["BANK_CHAINS"], values["SELECT_CHAINS"], values["TOP_CHAINS"])
    pin_list, west, east = pins.place(names, record, chains)
    pins.write_order(plan_dir / "pin_order_west.txt", pin_list, west)
    pins.write_order(plan_dir / "pin_order_east.txt", pin_list, east)

    with open(plan_dir / "bumps.csv", "w") as handle:
        handle.write("net,x_um,y_um\n")
        for net, x, y in bump_list:
            handle.write(f"{net},{x:g},{y:g}\n")

    die = " ".join(f"{value:g}" for value in plan["die"])
    core = " ".join(f"{value:g}" for value in plan["core"])
    outline_file.write_text(f"initialize_floorplan -site $::env(PLACE_SITE) -die_area {{{die}}} -core_area {{{core}}}\n")

    lines = [
        f"set core_area {{{core}}}\n",
        f"set monitor_site {{{' '.join(f'{value:g}' for value in plan['monitor'])}}}\n",
        f"set bump_pitch {BUMP_PITCH:g}\n",
        f"set bump_origin {{{x0:g} {y0:g}}}\n",
    ]
    placed = [(name, x, y, orient) for name, (x, y, orient, _) in plan["placements"].items()]
    placed += [(macro["name"], x, y, orient) for macro, (x, y, orient) in zip(counters, plan["counters"])]
    for name, x, y, orient in placed:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:g} {y:g}}} -orientation {orient} -exact\n")
        lines.append(f"[[ord::get_db_block] findInst {{{name}}}] setPlacementStatus FIRM\n")
    lines.append("source $::env(LEVEL_DIR)/monitor_site.tcl\n")
    lines += pins.tcl(pin_list)
    placement_file.write_text("".join(lines))

    free = free_area(plan, counter)
    supply, demand = hub_wiring(plan)
    hub = plan["hub"]
    report = [
        f"link_bank outline            {bank[0]:g} x {bank[1]:g} um",
        f"victim_select outline        {select[0]:g} x {select[1]:g} um",
        f"top cell area                {top_area:.0f} um2",
        f"die                          {width:g} x {height:g} um ({width * height:.0f} um2)",
        f"hub band                     y {hub[1]:g} to {hub[3]:g} um ({hub[3] - hub[1]:.1f} um)",
        f"hub band area                {(hub[3] - hub[1]) * width:.0f} um2",
        f"hub band wiring              {demand} nets across the middle, {supply} usable tracks",
        f"monitor site                 {' '.join(f'{value:g}' for value in plan['monitor'])}",
        f"north-west top region        x 0 to {plan['north_west'][2]:g} um",
        f"free area for top cells      {free:.0f} um2, top utilization {top_area / free:.1%}",
        f"bumps                        {len(bump_list)} at {BUMP_PITCH:g} um per rail",
    ]
    for name, value in plan["channels"].items():
        report.append(f"channel {name:<21}{value:g} um")
    for name, x, y, orient in placed:
        report.append(f"{name:<28} {x:g} {y:g} {orient}")
    for name, passed in plan["checks"].items():
        report.append(f"{'pass' if passed else 'FAIL'}  {name}")
    text = "\n".join(report) + "\n"
    (plan_dir / "floorplan.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
