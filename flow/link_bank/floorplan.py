#!/usr/bin/env python3
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
import plan  # noqa: E402

M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_INSET = 0.012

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


def between_pin_tracks(x, width, orient):
    """x moved east by under a pitch, so that the macro's pin column, 0.012 um inside
    its pin edge, lies midway between two M5 tracks. A via on a track through the
    pins puts its M4 enclosure against the supply bars 0.024 um further in, so the
    pins are reached from the track just outside the macro."""
    column = width - PIN_INSET if orient == "MY" else PIN_INSET
    tracks = math.ceil((x + column - M5_OFFSET) / M5_PITCH - 0.5 - 1e-9) + 0.5
    return round(tracks * M5_PITCH + M5_OFFSET - column, 4)


def on_pin_tracks(low):
    """First row from low whose height is a whole number of M4 track pitches. The
    macro's M4 pins sit 0.012 um plus whole pitches above its origin, as the M4
    tracks do above the die's, so only such a row puts every pin on a track."""
    y = low
    while abs(y / M4_PITCH - round(y / M4_PITCH)) > 1e-6:
        y += plan.ROW_HEIGHT
    return round(y, 3)


def main():
    design = plan.load(sys.argv[1])
    outline_file, placement_file = sys.argv[2], sys.argv[3]

    halo = plan.setting("MACRO_HALO")
    channel = plan.setting("MACRO_CHANNEL")
    side = os.environ.get("PIN_SIDE", "north")
    layer = os.environ.get("PIN_LAYER", "M5")

    macros = sorted(design["macros"], key=lambda macro: plan.natural_key(macro["name"]))
    outline = plan.frozen_outline()
    free_area = outline.core_area()

    lines = []
    if macros:
        width, pair, pairs = macro_row(macros, channel)
        height = macros[0]["height"]
        row_width = pairs * pair
        if row_width > outline.core_width or height + halo + 5.0 > outline.core_height:
            raise SystemExit("the macro row does not fit in the frozen outline")
        free_area -= row_width * (height + halo)
    utilization = design["stdcell_area"] / free_area

    if macros:
        lx, ly, ux, _ = outline.core
        ly = on_pin_tracks(ly)
        # a pitch is kept back at the east end for the moves onto the tracks
        spare = (ux - lx) - row_width - M5_PITCH
        # pairs abut back to back unless the gaps left between them are wide enough for tapped rows
        gap = spare / (pairs - 1) if pairs > 1 and spare / (pairs - 1) >= 14 + 2 * halo else 0.0
        for index in range(pairs):
            left = lx + index * (pair + gap)
            right = left + width + channel
            members = macros[2 * index:2 * index + 2]
            places = [(left, "MY"), (right, "R0")]
            for macro, (x, orient) in zip(members, places):
                x = between_pin_tracks(x, width, orient)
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
    print(f"core {outline.core_width:.2f} x {outline.core_height:.2f} um, utilization {utilization:.1%}, "
          f"{len(macros)} macros, {len(ports)} pins")


if __name__ == "__main__":
    main()
