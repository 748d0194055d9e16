#!/usr/bin/env python3
"""Check the chiplet fabric's M7 reservation in a DEF of pf_top.

Every third M7 track, from the given phase, must carry a routing blockage of
one wire width over the whole die height, and no other M7 shape of the
layout (supply and signal wires, via landings, patches, pins) may come nearer
to a reserved track than the layer's spacing. With --abstract, the pins and
obstructions of the top's abstract LEF are held to the same tracks.
"""
import argparse
import re
import sys

LAYER = "M7"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def lef_vias(path):
    """Rectangles on M7 of the technology LEF's fixed vias, in microns."""
    vias = {}
    width = spacing = None
    name = None
    layer = None
    in_layer = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                in_layer = words[1] == LAYER
                continue
            if in_layer and words[0] == "WIDTH" and width is None:
                width = float(words[1])
            if in_layer and words[0] == "SPACING" and spacing is None:
                spacing = float(words[1])
            if in_layer and words[0] == "END" and len(words) == 2 and words[1] == LAYER:
                in_layer = False
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
                continue
            if name is not None:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer == LAYER:
                    vias[name].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    if width is None or spacing is None:
        fail(f"no {LAYER} width or spacing in {path}")
    return vias, width, spacing


def parse_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    tracks = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER " + LAYER + r"\b", text)
    if not units or not die or not tracks:
        fail(f"{path} lacks units, die area or {LAYER} tracks")
    dbu = int(units.group(1))
    return text, dbu, [int(value) for value in die.groups()], [int(value) for value in tracks.groups()]


def section(text, name):
    match = re.search(r"^" + name + r" \d+ ;(.*?)^END " + name, text, re.S | re.M)
    return match.group(1) if match else ""


def def_vias(text, lef):
    """M7 rectangles of the DEF's own vias, as offsets from the via origin in DEF units."""
    vias = {}
    for block in re.split(r"\n\s*- ", section(text, "VIAS")):
        words = block.split()
        if not words:
            continue
        name = words[0]
        rects = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            if layer == LAYER:
                rects.append((int(x1), int(y1), int(x2), int(y2)))
        rule = re.search(r"\+ VIARULE \S+", block)
        if rule:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block).groups()
            cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", block).groups()]
            space = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", block).groups()]
            enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", block).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", block)
            rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", block)
            offsets = [int(v) for v in offset.groups()] if offset else [0, 0, 0, 0]
            cut_w = columns * cut[0] + (columns - 1) * space[0]
            cut_h = rows * cut[1] + (rows - 1) * space[1]
            for index, layer in ((0, layers[0]), (2, layers[2])):
                if layer != LAYER:
                    continue
                ex, ey = enclosure[index], enclosure[index + 1]
                ox, oy = offsets[index], offsets[index + 1]
                rects.append((ox - cut_w // 2 - ex, oy - cut_h // 2 - ey, ox + cut_w // 2 + ex, oy + cut_h // 2 + ey))
        vias[name] = rects
    return vias


def m7_shapes(text, dbu, width, vias, lef_via_rects):
    """Every M7 rectangle of special and regular nets, pins and components' vias."""
    half = round(width * dbu / 2)
    shapes = []

    def via_rects(name, x, y):
        if name in vias:
            return [(x + a, y + b, x + c, y + d) for a, b, c, d in vias[name]]
        if name in lef_via_rects:
            return [(x + round(a * dbu), y + round(b * dbu), x + round(c * dbu), y + round(d * dbu))
                    for a, b, c, d in lef_via_rects[name]]
        fail(f"via {name} has no definition")

    number = int(LAYER[1:])
    near = {f"M{number - 1}", LAYER, f"M{number + 1}"}
    keywords = {"SHAPE", "STRIPE", "MASK", "COREWIRE", "FOLLOWPIN", "RING", "BLOCKWIRE", "IOWIRE", "PADRING",
                "BLOCKRING", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "DRCFILL", "FILLWIRE", "FILLWIREOPC"}
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name).split(";"):
            parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)
            for part in parts[1:]:
                part = re.split(r"\+ (?!SHAPE|MASK)", part)[0]
                words = part.split(None, 1)
                if not words or words[0] not in near:
                    continue
                words = part.replace("(", " ( ").replace(")", " ) ").split()
                layer = words[0]
                position = 1
                wire_width = None
                if name == "SPECIALNETS" and position < len(words) and re.fullmatch(r"\d+", words[position]):
                    wire_width = int(words[position])
                    position += 1
                points = []
                while position < len(words):
                    word = words[position]
                    if word == "RECT" and points:
                        close = words.index(")", position)
                        dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:close])
                        if layer == LAYER:
                            x, y = points[-1]
                            shapes.append((x + dx1, y + dy1, x + dx2, y + dy2))
                        position = close + 1
                        continue
                    if word == "(":
                        x_word, y_word = words[position + 1], words[position + 2]
                        x = points[-1][0] if x_word == "*" else int(x_word)
                        y = points[-1][1] if y_word == "*" else int(y_word)
                        points.append((x, y))
                        position = words.index(")", position) + 1
                        continue
                    if points and re.match(r"^[A-Za-z]", word) and word not in keywords:
                        shapes.extend(via_rects(word, *points[-1]))
                    position += 1
                if layer != LAYER or len(points) < 2:
                    continue
                w = wire_width if wire_width is not None else 2 * half
                ext = 0 if name == "SPECIALNETS" else w // 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if x1 == x2:
                        shapes.append((x1 - w // 2, min(y1, y2) - ext, x1 + w // 2, max(y1, y2) + ext))
                    else:
                        shapes.append((min(x1, x2) - ext, y1 - w // 2, max(x1, x2) + ext, y1 + w // 2))
    for layer, x1, y1, x2, y2, x, y in re.findall(
            r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
            section(text, "PINS")):
        if layer == LAYER:
            shapes.append((int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2)))
    return shapes


def abstract_shapes(path, dbu, die):
    """Size of the abstract and the M7 rectangles of its pins and obstructions, in DEF units."""
    size = None
    layer = None
    shapes = []
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("PIN", "OBS", "END"):
                layer = None
            elif words[0] in ("RECT", "POLYGON") and layer == LAYER:
                values = words[3:] if words[1] == "MASK" else words[1:]
                xs = [float(value) for value in values[0::2]]
                ys = [float(value) for value in values[1::2]]
                shapes.append((die[0] + round(min(xs) * dbu), die[1] + round(min(ys) * dbu),
                               die[0] + round(max(xs) * dbu), die[1] + round(max(ys) * dbu)))
    if size is None:
        fail(f"{path} has no SIZE")
    return size, shapes


def clashes_with(shapes, origin, count, step, phase, reach):
    """Shapes that come within reach of a reserved track's centre line."""
    clashes = []
    for x1, y1, x2, y2 in shapes:
        first = (x1 - reach - origin) // step
        last = (x2 + reach - origin) // step + 1
        for track in range(max(first, 0), min(last, count - 1) + 1):
            if (track - phase) % 3:
                continue
            centre = origin + track * step
            if x1 < centre + reach and x2 > centre - reach:
                clashes.append((track, x1, y1, x2, y2))
    return clashes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layer's rules and fixed vias")
    parser.add_argument("--phase", type=int, default=0, help="first reserved track")
    parser.add_argument("--abstract", help="abstract LEF of the layout, whose M7 pins and obstructions are checked too")
    args = parser.parse_args()

    lef_via_rects, width, spacing = lef_vias(args.lef)
    text, dbu, die, (origin, count, step) = parse_def(args.def_file)
    die_x1, die_y1, die_x2, die_y2 = die
    half = round(width * dbu / 2)
    gap = round(spacing * dbu)

    # Blockages on the reserved tracks
    blockages = [tuple(int(v) for v in rect) for rect in re.findall(
        r"- LAYER " + LAYER + r"\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
    covered = {}
    for x1, y1, x2, y2 in blockages:
        centre = (x1 + x2) // 2
        if (centre - origin) % step or x2 - x1 != 2 * half:
            fail(f"blockage ({x1} {y1}) ({x2} {y2}) is not one wire on an {LAYER} track")
        if y1 > die_y1 or y2 < die_y2:
            fail(f"blockage at x {centre / dbu:.3f} um does not span the die height")
        covered[(centre - origin) // step] = True
    reserved = range(args.phase, count, 3)
    missing = [track for track in reserved if track not in covered]
    extra = [track for track in covered if (track - args.phase) % 3]
    if missing:
        fail(f"{len(missing)} reserved tracks carry no blockage, first at x "
             f"{(origin + missing[0] * step) / dbu:.3f} um")
    if extra:
        fail(f"{len(extra)} blockages stand on free tracks, first at x {(origin + extra[0] * step) / dbu:.3f} um")

    # Other M7 shapes against the reserved tracks
    shapes = m7_shapes(text, dbu, width, def_vias(text, args.lef), lef_via_rects)
    clashes = clashes_with(shapes, origin, count, step, args.phase, half + gap)
    usable = count - len(list(reserved))
    print(f"{LAYER} tracks: {count}, pitch {step / dbu:.3f} um; reserved {len(list(reserved))} "
          f"(every third from track {args.phase}), blocked over the die height {(die_y2 - die_y1) / dbu:.3f} um")
    print(f"usable {usable} tracks, {100.0 * usable / count:.1f}% of {LAYER}")
    print(f"other {LAYER} shapes checked: {len(shapes)}")
    if clashes:
        track, x1, y1, x2, y2 = clashes[0]
        fail(f"{len(clashes)} {LAYER} shapes come within spacing of a reserved track, first "
             f"({x1 / dbu:.3f} {y1 / dbu:.3f}) ({x2 / dbu:.3f} {y2 / dbu:.3f}) um at track {track}")
    if not shapes:
        fail(f"no {LAYER} shape besides the blockages was found, so the grid's straps were not read")

    # Abstract
    # The abstract is placed with its origin on the die's corner.
    if args.abstract:
        size, obstructions = abstract_shapes(args.abstract, dbu, die)
        if abs(size[0] - (die_x2 - die_x1)) > 1 or abs(size[1] - (die_y2 - die_y1)) > 1:
            fail(f"the abstract is {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um, not the die's size")
        print(f"abstract {LAYER} pins and obstructions checked: {len(obstructions)}")
        if not obstructions:
            fail(f"the abstract has no {LAYER} shape, so it hides none of the block's own {LAYER} wires")
        clashes = clashes_with(obstructions, origin, count, step, args.phase, half + gap)
        if clashes:
            track, x1, y1, x2, y2 = clashes[0]
            fail(f"{len(clashes)} {LAYER} shapes of the abstract come within spacing of a reserved track, first "
                 f"({x1 / dbu:.3f} {y1 / dbu:.3f}) ({x2 / dbu:.3f} {y2 / dbu:.3f}) um at track {track}")
    print("PASS")


if __name__ == "__main__":
    main()
