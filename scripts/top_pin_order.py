#!/usr/bin/env python3
"""Write the pin order of pf_top, edge by edge, from the port list of a Verilog file."""
import argparse
import re
import sys

# Each edge is listed in the direction in which bus bits ascend: west to east
# on the north and south edges, south to north on the east and west edges.
CORE_SIGNALS = [
    "vic_valid", "vic_ready", "vic_addr", "vic_dirty", "vic_data",
    "fill_valid", "fill_set", "fill_way", "fill_tag", "fill_install", "fill_credit",
    "bp_valid", "bp_ready", "bp_addr", "bp_perr",
]
SLICE_SIGNALS = [
    "lk_valid", "lk_ready", "lk_addr", "lk_id", "lk_src",
    "lr_valid", "lr_id", "lr_probed", "lr_inflight",
    "vic_valid", "vic_ready", "vic_addr", "vic_dirty", "vic_src", "vic_data", "vic_last",
]
# Scan chains 2K and 2K+1 run through partition K. Their pins form a group
# named after the partition, which the pin script places beside it; the
# top's own chains 16 and 17 stay with the test controls.
PARTITION_CHAINS = 8
WEST_GROUPS = [
    ("scan", ["scan_en", "test_mode", "scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]),
    ("clock", ["clk", "rst_n", "reg_rst_n", "reg_phase"]),
    ("axi", ["s_axil_awvalid", "s_axil_awready", "s_axil_awaddr",
             "s_axil_wvalid", "s_axil_wready", "s_axil_wdata", "s_axil_wstrb",
             "s_axil_bvalid", "s_axil_bready", "s_axil_bresp",
             "s_axil_arvalid", "s_axil_arready", "s_axil_araddr",
             "s_axil_rvalid", "s_axil_rready", "s_axil_rdata", "s_axil_rresp"]),
]
EXPECTED = {"N": 1016, "S": 1016, "E": 3016, "W": 148}

DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg)\b)?\s*(?:signed\b\s*)?"
                         r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*)")


def read_ports(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"error: module {top} not found in {path}")
    body = match.group(1)
    ports = {}
    # ANSI headers separate declarations with commas, plain ones with semicolons.
    for statement in re.split(r"[;,]\s*(?=(?:input|output|inout)\b)|;", body):
        found = DECLARATION.search(statement)
        if not found:
            continue
        direction, _, msb, lsb, names = found.groups()
        for name in re.split(r"\s*,\s*", names.strip().rstrip(")").strip()):
            name = name.strip().lstrip("\\").split()[0] if name.strip() else ""
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                continue
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            ports[name] = (direction, width, int(lsb) if lsb is not None else 0,
                           int(msb) if msb is not None else 0)
    if not ports:
        sys.exit(f"error: no ports read from module {top} in {path}")
    return ports


def bits(name, port):
    direction, width, lsb, msb = port
    if msb == lsb and width == 1:
        return [name]
    low, high = min(lsb, msb), max(lsb, msb)
    return [f"{name}[{i}]" for i in range(low, high + 1)]


def order(ports):
    rows = []
    used = set()

    def take(edge, group, name):
        if name not in ports:
            sys.exit(f"error: port {name} of group {group} is missing")
        used.add(name)
        rows.extend((edge, group, bit) for bit in bits(name, ports[name]))

    def take_bit(edge, group, bit):
        name = bit.split("[")[0]
        if name not in ports or bit not in bits(name, ports[name]):
            sys.exit(f"error: port bit {bit} of group {group} is missing")
        taken_bits.add(bit)
        rows.append((edge, group, bit))

    taken_bits = set()

    for edge, cores in (("N", range(0, 4)), ("S", range(4, 8))):
        for core in cores:
            for signal in CORE_SIGNALS:
                take(edge, f"core{core}", f"core{core}_{signal}")
    for slice_index in range(7, -1, -1):
        for signal in SLICE_SIGNALS:
            take("E", f"l3s{slice_index}", f"l3s{slice_index}_{signal}")
    for core in range(PARTITION_CHAINS):
        for name in ("scan_in", "scan_out"):
            for chain in (2 * core, 2 * core + 1):
                take_bit("W", f"u_part{core}", f"{name}[{chain}]")
    for group, names in WEST_GROUPS:
        for name in names:
            if "[" in name:
                take_bit("W", group, name)
            else:
                take("W", group, name)
    for name in ("scan_in", "scan_out"):
        if name in ports and all(bit in taken_bits for bit in bits(name, ports[name])):
            used.add(name)

    left = sorted(set(ports) - used)
    if left:
        sys.exit("error: ports with no edge: " + " ".join(left))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("verilog", help="netlist or RTL that holds the top module")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--top", default="pf_top")
    args = parser.parse_args()

    rows = order(read_ports(args.verilog, args.top))
    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in EXPECTED}
    for edge, expected in EXPECTED.items():
        if counts[edge] != expected:
            sys.exit(f"error: {counts[edge]} pins on edge {edge}, the plan has {expected}")

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/top_pin_order.py from {args.verilog}; do not edit.\n")
        out.write("# edge group pin, in the order in which bus bits ascend along the edge\n")
        for row in rows:
            out.write(" ".join(row) + "\n")
    print("pins: " + ", ".join(f"{edge} {counts[edge]}" for edge in EXPECTED) +
          f", total {len(rows)}")


if __name__ == "__main__":
    main()
