#!/usr/bin/env python3
"""Report cell use and global-route demand of pf_top's strips, channels and columns."""
import argparse
import re
import sys
from collections import defaultdict

import numpy

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
# One M7 track in three belongs to the chiplet's fabric.
SHARE = {"M7": 2.0 / 3.0}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            fail(f"no size for master {master}")
        width, height = sizes[master]
        x, y = int(x) / dbu, int(y) / dbu
        if master.startswith("pf_part"):
            blocks.append((name, x, y, x + width, y + height))
        else:
            cells.append((x, y, width * height))
    return dbu, die, cells, blocks


def read_guides(path, dbu, die, gcell):
    nx = int(round(die[2] / gcell)) + 1
    ny = int(round(die[3] / gcell)) + 1
    demand = {layer: numpy.zeros((nx, ny), dtype=numpy.int32) for layer in HORIZONTAL + VERTICAL}
    step = gcell * dbu
    net_cells = defaultdict(set)
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] == ")":
                for layer, ix, iy in net_cells_items(net_cells):
                    demand[layer][ix, iy] += 1
                net_cells = defaultdict(set)
                continue
            if len(words) != 5 or words[4] not in demand:
                continue
            x1, y1, x2, y2 = (int(v) for v in words[:4])
            for ix in range(int(x1 // step), max(int(x1 // step) + 1, int(round(x2 / step)))):
                for iy in range(int(y1 // step), max(int(y1 // step) + 1, int(round(y2 / step)))):
                    net_cells[words[4]].add((ix, iy))
    return demand


def net_cells_items(net_cells):
    for layer, places in net_cells.items():
        for ix, iy in places:
            yield layer, ix, iy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of pf_top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and partition LEF files")
    parser.add_argument("--guides", help="route guides of a global route of the same placement")
    parser.add_argument("--gcell", type=float, default=0.57, help="global-route cell size in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    dbu, die, cells, blocks = read_def(args.def_file, master_sizes(args.lef))
    if len(blocks) != 8:
        fail(f"{len(blocks)} partitions placed, not 8")
    blocks.sort(key=lambda block: -block[2])
    part_x1 = min(block[1] for block in blocks)
    part_x2 = max(block[3] for block in blocks)

    # Bands from the north: strip, then each row and the channel below it
    bands = [("north strip", part_x1, blocks[0][4], part_x2, die[3], "strip")]
    for row, (name, x1, y1, x2, y2) in enumerate(blocks):
        bands.append((f"over {name}", x1, y1, x2, y2, "row"))
        if row + 1 < len(blocks):
            bands.append((f"channel {row}-{row + 1}", part_x1, blocks[row + 1][4], part_x2, y1, "channel"))
    bands.append(("south strip", part_x1, die[1], part_x2, blocks[-1][2], "strip"))
    bands.append(("west column", die[0], die[1], part_x1, die[3], "column"))
    bands.append(("east column", part_x2, die[1], die[2], die[3], "column"))

    demand = read_guides(args.guides, dbu, die, args.gcell) if args.guides else None
    lines = [f"# Cell use and route demand of {args.def_file}",
             f"# guides: {args.guides or 'none'}; gcell {args.gcell} um; demand is the share of tracks used "
             f"(M7 counts two thirds of its tracks)",
             f"{'band':<16} {'size um':>15} {'cells':>7} {'cell use':>8} {'layers':>8} {'mean':>6} "
             f"{'p95':>6} {'max':>6}"]
    for name, x1, y1, x2, y2, kind in bands:
        area = (x2 - x1) * (y2 - y1)
        inside = [a for x, y, a in cells if x1 <= x < x2 and y1 <= y < y2]
        use = "-" if kind == "row" else f"{100.0 * sum(inside) / area:7.1f}%"
        row = f"{name:<16} {x2 - x1:7.1f}x{y2 - y1:<7.1f} {len(inside):>7} {use:>8}"
        if demand is None:
            lines.append(row)
            continue
        # Rows take only M7; channels and strips are judged on their horizontal
        # layers, the columns on their vertical ones.
        layers = ("M7",) if kind == "row" else VERTICAL if kind == "column" else HORIZONTAL
        ix1, ix2 = int(x1 / args.gcell), max(int(x1 / args.gcell) + 1, int(x2 / args.gcell))
        iy1, iy2 = int(y1 / args.gcell), max(int(y1 / args.gcell) + 1, int(y2 / args.gcell))
        used = sum(demand[layer][ix1:ix2, iy1:iy2].astype(float) for layer in layers)
        capacity = sum(args.gcell / PITCH[layer] * SHARE.get(layer, 1.0) for layer in layers)
        share = used / capacity
        lines.append(f"{row} {'+'.join(layers):>8} {100 * share.mean():5.0f}% "
                     f"{100 * numpy.percentile(share, 95):5.0f}% {100 * share.max():5.0f}%")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
