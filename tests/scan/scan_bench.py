#!/usr/bin/env python3
import argparse
import os
import re
import sys

PARTITIONS = ("link_bank", "victim_select")
STAGES = ("final", "route", "cts", "place")
VT_SUFFIXES = ("L", "SL")
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)


def fail(message):
    sys.exit(f"scan_bench: {message}")


def stage_netlist(build, level, overrides):
    if level in overrides:
        return overrides[level]
    for stage in STAGES:
        path = os.path.join(build, level, f"{stage}.v")
        if os.path.exists(path):
            return path
    fail(f"no stitched netlist of {level} under {build}/{level}")


def package_sizes(package):
    sizes = {}
    with open(package) as source:
        for line in source:
            match = re.match(r"\s*localparam int (\w+) = (\d+);", line)
            if match:
                sizes[match.group(1)] = int(match.group(2))
    return sizes


def statements(path):
    text = []
    with open(path) as netlist:
        for line in netlist:
            text.append(line)
            if line.rstrip().endswith(";") or line.strip() == "endmodule":
                yield " ".join(part.strip() for part in text)
                text = []


def read_ports(path):
    ports = []
    for statement in statements(path):
        if statement.startswith("endmodule"):
            break
        match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", statement)
        if match:
            direction, msb, lsb, name = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            ports.append((direction, name, width))
    return ports


def read_record(path):
    lengths = {}
    with open(path) as record:
        for line in record:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[2])
    return lengths


# walk each scan_out back to its scan_in through buffers and SDFH stages, for
# a level whose chain record is missing
def trace_chains(path, chains):
    driver = {}
    for statement in statements(path):
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;", statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master = match.group(1)
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        if master.startswith("SDFH") and "QN" in pins:
            driver[pins["QN"]] = ("flop", pins.get("SI"))
        elif re.match(r"(BUF|HB)", master) and "Y" in pins:
            driver[pins["Y"]] = ("buffer", pins.get("A"))
        elif master.startswith("INV") and "Y" in pins:
            driver[pins["Y"]] = ("inverter", pins.get("A"))
    lengths = {}
    for chain in chains:
        net = f"scan_out[{chain}]"
        stages = 0
        visited = set()
        while net != f"scan_in[{chain}]":
            if net not in driver or net in visited:
                fail(f"{path}: scan_out[{chain}] does not trace back to scan_in[{chain}] (stops at {net or 'an open SI pin'})")
            visited.add(net)
            kind, net = driver[net]
            stages += kind == "flop"
        lengths[chain] = stages
    return lengths


def level_lengths(build, level, netlist, chains):
    record = os.path.join(build, level, "scan_chains.txt")
    if os.path.exists(record):
        return read_record(record), record
    print(f"scan_bench: {record} missing, chain lengths traced from {netlist}")
    return trace_chains(netlist, chains), f"trace of {netlist}"


def vt_wrappers(kit_dir):
    lines = []
    for name in KIT_FILES:
        with open(os.path.join(kit_dir, name)) as kit:
            text = kit.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            cell, _, port_text, body = match.groups()
            ports = [port.strip() for port in port_text.split(",")] if port_text else []
            declarations = re.findall(r"^\s*((?:input|output|inout)\s+[^;]+;)", body, re.M)
            for suffix in VT_SUFFIXES:
                if not ports:
                    lines += [f"module {cell}_ASAP7_75t_{suffix};", "endmodule", ""]
                    continue
                lines.append(f"module {cell}_ASAP7_75t_{suffix} ({', '.join(ports)});")
                lines += [f"  {declaration}" for declaration in declarations]
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {cell}_ASAP7_75t_R base ({connections});")
                lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=PARTITIONS + ("mmu_top",))
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--package", default="rtl/pkg/mmu_pkg.sv")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    args = parser.parse_args()

    overrides = dict(item.split("=", 1) for item in args.netlist)
    sizes = package_sizes(args.package)
    os.makedirs(args.out, exist_ok=True)

    netlist = stage_netlist(args.build, args.level, overrides)
    ports = read_ports(netlist)
    widths = {name: width for _, name, width in ports}
    chains = widths.get("scan_in")
    if chains is None or widths.get("scan_out") != chains:
        fail(f"{netlist}: no matching scan_in and scan_out ports")
    netlists = [netlist]

    # chain lengths and names by scan_in port
    own_chains = range(chains)
    if args.level == "mmu_top":
        own_chains = range(sizes["BANKS"] * sizes["BANK_CHAINS"] + sizes["SELECT_CHAINS"], chains)
    lengths, source = level_lengths(args.build, args.level, netlist, own_chains)
    sources = [source]
    labels = {chain: f"{args.level} chain {chain}" for chain in lengths}
    if args.level == "mmu_top":
        layout = [(f"u_bank{bank}", "link_bank", sizes["BANK_CHAINS"]) for bank in range(sizes["BANKS"])]
        layout.append(("u_select", "victim_select", sizes["SELECT_CHAINS"]))
        first = 0
        partition_lengths = {}
        for instance, partition, count in layout:
            if partition not in partition_lengths:
                partition_netlist = stage_netlist(args.build, partition, overrides)
                netlists.append(partition_netlist)
                partition_lengths[partition], source = level_lengths(args.build, partition, partition_netlist,
                                                                     range(count))
                sources.append(source)
            for chain in range(count):
                if first + chain in lengths:
                    fail(f"scan_in[{first + chain}] is in the top's record and also in {instance}")
                lengths[first + chain] = partition_lengths[partition][chain]
                labels[first + chain] = f"{instance} chain {chain}"
            first += count
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing:
        fail(f"no chain behind scan_in {missing}")

    # chain plan
    longest = max(lengths.values())
    with open(os.path.join(args.out, "scan_plan.sv"), "w") as plan:
        plan.write("package scan_plan;\n\n")
        plan.write(f"  localparam int CHAINS = {chains};\n")
        plan.write(f"  localparam int LONGEST = {longest};\n")
        plan.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(lengths[chain]) for chain in range(chains))}}};\n")
        plan.write(f"  localparam string LABEL [CHAINS] = '{{{', '.join(chr(34) + labels[chain] + chr(34) for chain in range(chains))}}};\n")
        plan.write("\nendpackage\n")

    # the level with its other inputs held, resets released
    connections = []
    for direction, name, width in ports:
        if direction != "input" or name in ("scan_en", "scan_in"):
            continue
        if name in ("clk", "aclk"):
            value = "clk"
        elif name in ("rst_n", "aresetn"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name} ({value})")
    connections += ["    .scan_en (scan_en)", "    .scan_in (scan_in)", "    .scan_out (scan_out)"]
    with open(os.path.join(args.out, "scan_level.sv"), "w") as wrapper:
        wrapper.write("module scan_level (\n")
        wrapper.write("  input  wire clk,\n  input  wire scan_en,\n")
        wrapper.write(f"  input  wire [{chains - 1}:0] scan_in,\n  output wire [{chains - 1}:0] scan_out\n);\n\n")
        wrapper.write(f"  {args.level} dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    # kit models in place, the other threshold voltages as wrappers of them
    with open(os.path.join(args.out, "asap7_vt.v"), "w") as wrappers:
        wrappers.write(vt_wrappers(args.kit))
    with open(os.path.join(args.out, "files.f"), "w") as files:
        for name in KIT_FILES:
            files.write(os.path.join(args.kit, name) + "\n")
        files.write(os.path.join(args.out, "asap7_vt.v") + "\n")
        files.write("models/ICGx1_ASAP7_75t_R.sv\nmodels/fakeregfile_128x64.sv\n")
        for path in netlists:
            files.write(path + "\n")
        files.write(os.path.join(args.out, "scan_plan.sv") + "\n")
        files.write(os.path.join(args.out, "scan_level.sv") + "\n")

    print(f"scan_bench: {args.level}, {chains} chains, longest {longest}")
    for path in netlists:
        print(f"scan_bench: netlist {path}")
    for source in sources:
        print(f"scan_bench: lengths from {source}")


if __name__ == "__main__":
    main()
