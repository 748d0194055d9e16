#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"top_abstract_m7: {message}")


def m7_tracks(def_path):
    with open(def_path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    tracks = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text)
    if not units or not tracks:
        fail(f"no units or M7 tracks in {def_path}")
    dbu = int(units.group(1))
    origin, count, step = (int(value) for value in tracks.groups())
    return origin / dbu, count, step / dbu


def main():
    parser = argparse.ArgumentParser(
        description="Open the chiplet's reserved M7 tracks in an abstract whose M7 is blocked whole.")
    parser.add_argument("lef", help="abstract written with every used layer blocked")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the M7 tracks")
    parser.add_argument("--phase", type=int, default=0, help="first reserved track")
    parser.add_argument("--width", type=float, default=0.032, help="M7 wire width, um")
    parser.add_argument("--spacing", type=float, default=0.032, help="M7 spacing, um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    origin, count, step = m7_tracks(args.def_path)
    with open(args.lef) as stream:
        lines = stream.read().splitlines()

    size = next((line for line in lines if line.strip().startswith("SIZE ")), None)
    if size is None:
        fail(f"no SIZE in {args.lef}")
    words = size.replace(";", " ").split()
    width, height = float(words[1]), float(words[3])

    # OBS section: drop the M7 rectangles and keep every other layer.
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    except StopIteration:
        fail(f"no OBS section in {args.lef}")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    kept = []
    dropped = 0
    layer = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        if layer == "M7":
            dropped += line.strip().startswith("RECT")
            continue
        kept.append(line)
    if dropped == 0:
        fail("the abstract has no M7 obstruction to replace")

    # Stripes between the reserved corridors. A corridor is the reserved
    # wire and its spacing on both sides.
    keep_out = args.width / 2 + args.spacing
    reserved = [origin + track * step for track in range(args.phase, count, 3)]
    edges = [0.0] + [value for x in reserved for value in (x - keep_out, x + keep_out)] + [width]
    stripes = []
    for low, high in zip(edges[0::2], edges[1::2]):
        low, high = max(low, 0.0), min(high, width)
        if high - low > 1e-6:
            stripes.append(f"      RECT {low:.3f} 0 {high:.3f} {height:.3f} ;")
    output = lines[:start + 1] + kept + ["    LAYER M7 ;"] + stripes + lines[end:]
    with open(args.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"Abstract M7: {len(reserved)} reserved tracks left open, {len(stripes)} stripes, "
          f"{dropped} blocked rectangles replaced")


if __name__ == "__main__":
    main()
