#!/usr/bin/env python3
import argparse
import math

TAG_MACRO = (16.72, 84.0)         # fakeram_256x128, um
VICTIM_MACRO = (33.25, 46.8)      # fakeram7_64x256, um
TAG_MACROS = 8
UTILIZATION = 0.52
DIE_HEIGHT = 91.8                 # 340 rows: the 84 um macro and a strip above and below
CORE_MARGIN = 0.54
WIDTH_STEP = 0.432                # sites and M1, M3 and M5 tracks in step

CHANNEL = 12.0
EAST_COLUMN = 60.0
WEST_COLUMN = 16.0
STRIP = 12.0
ROWS = 8

PITCH = {"M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
M7_FREE = 2 / 3                   # the fabric keeps one M7 track in three

MACRO_MW = {"tag": 4.0, "victim": 3.0}
BUMP_GRID = 50.0


def core_pins():
    victim = 1 + 1 + 38 + 1 + 128
    notice = 1 + 10 + 3 + 28 + 1 + 1
    probe = 1 + 1 + 38 + 1
    return victim + notice + probe


def slice_pins():
    lookup = 1 + 1 + 38 + 8 + 3
    response = 1 + 8 + 8 + 8
    victim = 1 + 1 + 38 + 1 + 3 + 256 + 1
    return lookup + response + victim


def west_pins():
    axi = 12 + 12 + 32 + 32 + 4 + 2 + 2 + 10
    clock_reset = 4                 # clk, rst_n, reg_rst_n, reg_phase
    test = 2 + 18 + 18              # scan_en, test_mode, scan_in, scan_out
    return axi + clock_reset + test


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-area", type=float, default=3444.4,
                        help="standard-cell area of one partition in um2 (part_synth_01c)")
    args = parser.parse_args()

    # PARTITION
    macro_area = TAG_MACROS * TAG_MACRO[0] * TAG_MACRO[1] + VICTIM_MACRO[0] * VICTIM_MACRO[1]
    core_area = (args.cell_area + macro_area) / UTILIZATION
    core_height = DIE_HEIGHT - 2 * CORE_MARGIN
    core_width = math.ceil(core_area / core_height / WIDTH_STEP - 1e-9) * WIDTH_STEP
    width = core_width + 2 * CORE_MARGIN
    pair = 2 * TAG_MACRO[0] + CHANNEL
    print("partition")
    print(f"  cell area          {args.cell_area:10.1f} um2")
    print(f"  macro area         {macro_area:10.1f} um2")
    print(f"  core area at 52%   {core_area:10.1f} um2")
    print(f"  core               {core_width:.3f} x {core_height:.2f} um")
    print(f"  die                {width:.3f} x {DIE_HEIGHT:.1f} um")
    print(f"  bank pair          {pair:10.2f} um, four pairs {4 * pair:.2f} um")

    # TOP OUTLINE
    top_width = WEST_COLUMN + width + EAST_COLUMN
    top_height = 2 * STRIP + ROWS * DIE_HEIGHT + (ROWS - 1) * CHANNEL
    print("top")
    print(f"  outline            {top_width:.1f} x {top_height:.1f} um, ratio {top_height / top_width:.3f}")

    # PINS BY EDGE
    edges = [
        ("N", 4 * core_pins(), top_width, ("M5", "M7")),
        ("S", 4 * core_pins(), top_width, ("M5", "M7")),
        ("E", 8 * slice_pins(), top_height, ("M4", "M6")),
        ("W", west_pins(), top_height, ("M4", "M6")),
    ]
    print("  edge  pins  length  tracks  tracks a pin")
    for name, pins, length, layers in edges:
        tracks = 0
        for layer in layers:
            count = math.floor(length / PITCH[layer])
            tracks += math.floor(count * M7_FREE) if layer == "M7" else count
        print(f"  {name:>4} {pins:5d} {length:7.0f} {tracks:7d} {tracks / pins:13.1f}")
    print(f"  total {sum(edge[1] for edge in edges)}")

    # M7 OVER A PARTITION
    m7_tracks = math.floor(width / PITCH["M7"])
    m7_free = math.floor(m7_tracks * M7_FREE)
    crossing = 3 * (core_pins() + 1)
    print("M7 over a partition")
    print(f"  tracks {m7_tracks}, free {m7_free}, three cores crossing {crossing} ({crossing / m7_free:.0%})")

    # POWER
    partition_mw = TAG_MACROS * MACRO_MW["tag"] + MACRO_MW["victim"]
    pair_density = 2 * MACRO_MW["tag"] / (pair * TAG_MACRO[1]) * 1e3
    bumps = math.floor(top_width / BUMP_GRID) * math.floor(top_height / BUMP_GRID)
    print("power")
    print(f"  macros a partition {partition_mw:.0f} mW, all {ROWS * partition_mw:.0f} mW")
    print(f"  bank pair density  {pair_density:.2f} W/mm2")
    print(f"  pads a rail        {bumps}")


if __name__ == "__main__":
    main()
