#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
import plan  # noqa: E402

# West to east along the hub edge: bank 0 (south-west), the ingress side, the
# hub, then banks 3, 2 and 1 going east.
PIN_GROUPS = ("push0_", "walk0_", "freed0_", "req0_", "req1_", "dec0_", "dec1_",
              "rst_n", "scan_en", "pushout_enable", "headroom", "alpha",
              "claim_", "deq0_", "deq1_", "pushout_event", "free_cells",
              "push3_", "walk3_", "freed3_", "push2_", "walk2_", "freed2_",
              "push1_", "walk1_", "freed1_")


def main():
    design = plan.load(sys.argv[1])
    outline_file, placement_file = sys.argv[2], sys.argv[3]

    side = os.environ.get("PIN_SIDE", "north")
    layer = os.environ.get("PIN_LAYER", "M5")

    if design["macros"]:
        raise SystemExit("the selector has no macros; this plan places none")
    outline = plan.frozen_outline()
    utilization = design["stdcell_area"] / outline.core_area()

    ports = plan.order_ports(plan.signal_ports(design), PIN_GROUPS)
    lines = plan.pins_on_edge(ports, outline, side, layer)

    plan.write(outline_file, [outline.tcl()])
    plan.write(placement_file, lines)
    print(f"core {outline.core_width:.2f} x {outline.core_height:.2f} um, utilization {utilization:.1%}, {len(ports)} pins")


if __name__ == "__main__":
    main()
