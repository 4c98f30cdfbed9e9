#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import ports  # noqa: E402

PIN_LAYER = "M5"
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_DEPTH = 0.24
STRIPE_WIDTH = 0.288
STRIPE_PITCH = 5.4


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def outline_for(area, utilization, aspect=0.8):
    """Width and height of a block of this cell area, height over width as given."""
    width = math.sqrt(area / utilization / aspect)
    return width, width * aspect


def abstract(module, width, height):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {module}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {module} 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    signals = ports.bits(ports.module_ports(module))
    tracks = int((width - 2 * PIN_OFFSET) / PIN_PITCH)
    step = max(1, int(0.8 * tracks / len(signals)))
    first = (tracks - step * (len(signals) - 1)) // 2
    for index, (name, direction) in enumerate(signals):
        x = PIN_OFFSET + (first + index * step) * PIN_PITCH
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {x - 0.012:.3f} {height - PIN_DEPTH:.3f} {x + 0.012:.3f} {height:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    for net, use, start in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 1.0 + STRIPE_PITCH / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = start
        while y + STRIPE_WIDTH < height - 1.0:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + STRIPE_WIDTH:.3f} ;")
            y += STRIPE_PITCH
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height - PIN_DEPTH - 0.1:.3f} ;"]
    lines += ["  END", f"END {module}", "", "END LIBRARY", ""]
    return "\n".join(lines)


def netlist(counter_macros):
    top_ports = ports.module_ports("mmu_top")
    lines = ["module mmu_top ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in top_ports))
    lines.append(");")
    for name, direction, width in top_ports:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {bus}{name};")
    for index in range(4):
        lines.append(f"  link_bank u_bank{index} ();")
    lines.append("  victim_select u_select ();")
    for name in counter_macros:
        lines.append(f"  fakeregfile_128x64 {name} ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--bank", nargs=2, type=float, default=(190.0, 120.0), metavar=("W", "H"))
    parser.add_argument("--select", nargs=2, type=float, default=(120.0, 100.0), metavar=("W", "H"))
    parser.add_argument("--bank-area", type=Path, help="synthesis area report of link_bank")
    parser.add_argument("--select-area", type=Path, help="synthesis area report of victim_select")
    args = parser.parse_args()

    outlines = {"link_bank": args.bank, "victim_select": args.select}
    for module, report, utilization in (("link_bank", args.bank_area, 0.62), ("victim_select", args.select_area, 0.60)):
        if report and report.exists():
            outlines[module] = outline_for(float(report.read_text().split()[1]), utilization)

    args.out.mkdir(parents=True, exist_ok=True)
    for module, (width, height) in outlines.items():
        print(f"{module} stand-in {snap(width, 0.432):g} x {snap(height, 0.27):g} um")
        text = abstract(module, snap(width, 0.432), snap(height, 0.27))
        (args.out / f"{module}.lef").write_text(text)
    counters = ["u_drops0_ram", "u_drops1_ram", "u_pushouts_ram"]
    (args.out / "mmu_top.v").write_text(netlist(counters))


if __name__ == "__main__":
    main()
