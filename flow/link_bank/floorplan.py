#!/usr/bin/env python3
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
import plan  # noqa: E402

# pin order along the hub edge, west to east: enqueue, pushout, status, dequeue
PIN_GROUPS = ("rst_n", "scan_en", "inject", "enq0_", "enq1_", "push_", "walk_",
              "freed_", "hold_", "parity_", "overflow_", "credit0_", "credit1_",
              "deq0_", "deq1_")


def macro_row(macros, channel):
    """Facing pairs along the south edge: the left macro is mirrored so that both pin
    columns open onto the channel between them."""
    width = macros[0]["width"]
    pair = 2 * width + channel
    pairs = math.ceil(len(macros) / 2)
    return width, pair, pairs


def main():
    design = plan.load(sys.argv[1])
    outline_file, placement_file = sys.argv[2], sys.argv[3]

    utilization = plan.setting("CORE_UTILIZATION") / 100
    aspect = plan.setting("CORE_ASPECT_RATIO")
    margin = plan.setting("CORE_MARGIN")
    halo = plan.setting("MACRO_HALO")
    channel = plan.setting("MACRO_CHANNEL")
    side = os.environ.get("PIN_SIDE", "north")
    layer = os.environ.get("PIN_LAYER", "M5")

    macros = sorted(design["macros"], key=lambda macro: plan.natural_key(macro["name"]))
    logic_area = design["stdcell_area"] / utilization

    lines = []
    if macros:
        width, pair, pairs = macro_row(macros, channel)
        height = macros[0]["height"]
        row_width = pairs * pair
        strip_area = row_width * (height + halo)
        core_width = max(math.sqrt((logic_area + strip_area) / aspect), row_width)
        core_height = max((logic_area + strip_area) / core_width, height + halo + 5.0)
    else:
        core_width = math.sqrt(logic_area / aspect)
        core_height = logic_area / core_width
    outline = plan.Outline(core_width, core_height, margin)

    if macros:
        lx, ly, ux, _ = outline.core
        spare = (ux - lx) - row_width
        # pairs abut back to back unless the gaps left between them are wide enough for tapped rows
        gap = spare / (pairs - 1) if pairs > 1 and spare / (pairs - 1) >= 14 + 2 * halo else 0.0
        for index in range(pairs):
            left = lx + index * (pair + gap)
            right = left + width + channel
            members = macros[2 * index:2 * index + 2]
            places = [(left, "MY"), (right, "R0")]
            for macro, (x, orient) in zip(members, places):
                x = plan.snap(x, plan.SITE_WIDTH)
                lines.append(
                    f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.3f} {ly:.3f}}} "
                    f"-orientation {orient} -exact\n"
                )
            # keep logic out of the channel, for the hold buffers on the macro inputs
            channel_box = (left + width + halo, ly, right - halo, ly + height)
            lines.append("create_blockage -soft -region {%.3f %.3f %.3f %.3f}\n" % channel_box)

    ports = plan.order_ports(plan.signal_ports(design), PIN_GROUPS)
    lines += plan.pins_on_edge(ports, outline, side, layer)

    plan.write(outline_file, [outline.tcl()])
    plan.write(placement_file, lines)
    print(f"core {outline.core_width:.2f} x {outline.core_height:.2f} um, {len(macros)} macros, {len(ports)} pins")


if __name__ == "__main__":
    main()
