import re

import ports

# pins alternate between two layers on a 0.192 um period, a multiple of
# every track pitch involved
PERIOD = 0.192
HORIZONTAL = (("M4", 0.012), ("M6", 0.080))
VERTICAL = (("M5", 0.012), ("M7", 0.080))
GROUP_GAP = 2.0
HUB_PIN_SHARE = 0.6


def slots(start, count, layers, spread=1):
    base = (int(start / PERIOD) + 1) * PERIOD
    result = []
    for index in range(count):
        layer, offset = layers[index % 2]
        result.append((layer, round(base + (index // 2) * PERIOD * spread + offset, 3)))
    return result


def centred(middle, count, layers, spread=1):
    span = (count + 1) // 2 * PERIOD * spread
    return slots(middle - span / 2, count, layers, spread)


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ordered(names, prefixes):
    """Ports of each prefix in turn, in the order given, buses from bit 0 up."""
    first = {}
    for index, name in enumerate(names):
        first.setdefault(bit_key(name)[0], index)
    result = []
    for prefix in prefixes:
        group = [name for name in names if name.startswith(prefix)]
        result += sorted(group, key=lambda name: (first[bit_key(name)[0]], bit_key(name)[1]))
    return result


def chain_pins(first, count):
    names = []
    for chain in range(first, first + count):
        names += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    return names


def place(names, plan, chains):
    die = plan["die"]
    hub = plan["hub"]
    places = plan["placements"]
    hub_middle = (hub[1] + hub[3]) / 2
    pins = []

    def edge(group, positions, side):
        for name, (layer, along) in zip(group, positions):
            x, y = {
                "west": (0.0, along),
                "east": (die[2], along),
                "north": (along, die[3]),
                "south": (along, 0.0),
            }[side]
            pins.append((name, layer, x, y))

    # west: ingress links, link 0 to the north; east: egress links, then the
    # nonempty vector from bit 0 down. Both spread over the middle of the hub band.
    west = ordered(names, ("ing0_", "ing1_"))
    east = ordered(names, ("egr0_", "egr1_", "egr_nonempty"))
    for group, side in ((west, "west"), (east, "east")):
        pairs = (len(group) + 1) // 2
        spread = max(1, int(HUB_PIN_SHARE * (hub[3] - hub[1]) / (pairs * PERIOD)))
        edge(group, list(reversed(centred(hub_middle, len(group), HORIZONTAL, spread))), side)

    # north: AXI slave, west of the counter macros
    north = ordered(names, ("aclk", "aresetn", "s_axi_"))
    west_of_counters = min(counter["x"] for counter in plan["counters"])
    edge(north, centred(west_of_counters / 2, len(north), VERTICAL), "north")

    # south: each partition's chains straight below it, crossing the hub band
    # and the south row on M7; clock and reset beside the selector's chains
    bank, select, top = chains
    groups = []
    for index in range(4):
        groups.append((chain_pins(index * bank, bank), f"u_bank{index}"))
    groups.append((["scan_en"] + chain_pins(4 * bank, select) + ["clk", "rst_n"]
                   + chain_pins(4 * bank + select, top), "u_select"))
    groups.sort(key=lambda group: places[group[1]]["x"] + places[group[1]]["width"] / 2)
    next_free = 0.0
    for group, name in groups:
        span = (len(group) + 1) // 2 * PERIOD
        middle = max(places[name]["x"] + places[name]["width"] / 2, next_free + GROUP_GAP + span / 2)
        positions = centred(middle, len(group), VERTICAL)
        edge(group, positions, "south")
        next_free = positions[-1][1]

    placed = {pin[0] for pin in pins}
    missing = [name for name in names if name not in placed]
    if missing:
        raise SystemExit(f"ports without a place: {' '.join(missing[:10])}")
    return pins, west, east


def tcl(pins):
    return [f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} -force_to_die_boundary\n"
            for name, layer, x, y in pins]


def write_order(path, pins, names):
    """Pins of one edge from north to south, each with its distance from the
    pin above it on the same layer."""
    directions = dict(ports.bits(ports.module_ports("mmu_top")))
    wanted = set(names)
    rows = sorted((pin for pin in pins if pin[0] in wanted), key=lambda pin: -pin[3])
    edge = "west" if rows[0][2] == 0 else "east"
    with open(path, "w") as handle:
        handle.write(f"# {edge} edge of mmu_top from north to south, written by the floorplan\n")
        handle.write("port bit direction layer x_um y_um pitch_um\n")
        above = {}
        for name, layer, x, y in rows:
            port, bit = bit_key(name)
            pitch = f"{above[layer] - y:.3f}" if layer in above else "-"
            handle.write(f"{port} {bit if bit >= 0 else '-'} {directions[name]} {layer} {x:.3f} {y:.3f} {pitch}\n")
            above[layer] = y
