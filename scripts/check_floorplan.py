#!/usr/bin/env python3
import argparse
import copy
import fnmatch
import json
import re
import sys

# TARGETS
# Floorplan and scan targets of the partition, as the design plan sets them.
UTILIZATION_SETTING_PCT = 52.0     # core sized at this share, macros included
PLACED_UTILIZATION_PCT = (52.0, 60.0)   # cells, taps and macros over the core, after placement
BANK_CHANNEL_UM = 12.0             # pin channel between the two macros of a bank
SCAN_CHAINS = 2
ROUTING_LAYERS = ("M2", "M6")
SUPPLY_PIN_LAYER = "M6"
SUPPLY_WIRES = {"FOLLOWPIN": {"M1", "M2"}, "STRIPE": {"M5", "M6"}}   # rails and straps; vias may land on any layer up to M6
TAG_MACRO = "fakeram_256x128"
VICTIM_MACRO = "fakeram7_64x256"
SNAP_UM = 0.06                     # site and track snapping allowed on any placed length

# Edge and layers of each port group; least significant bit west on the north
# edge and south on the east and west edges.
PIN_SIDES = [
    (("vic_*", "fill_*", "probe_*", "clk"), "north", {"M5"}),
    (("lk_*", "l3v_*"), "east", {"M4", "M6"}),
    (("rst_n", "scan_*", "test_mode", "cfg_*", "diag_*", "evt_*", "init_busy"), "west", {"M6"}),
]

SETTINGS = {
    "PART_UTILIZATION": str(int(UTILIZATION_SETTING_PCT)),
    "PART_BANK_CHANNEL": None,
    "MIN_ROUTING_LAYER": ROUTING_LAYERS[0],
    "MAX_ROUTING_LAYER": ROUTING_LAYERS[1],
    "PART_SCAN_CHAINS": str(SCAN_CHAINS),
}


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?\s*;", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    box = [float(value) for value in rect.groups()]
                    pins[pin.group(1)] = {
                        "use": use.group(1) if use else "SIGNAL",
                        "center": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                    }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(part for part in kind.groups() if part),
                "pins": pins,
            }
    return masters


# DEF
def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        raise CheckError(f"unterminated statement: {' '.join(buffer)[:80]}")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\s*$(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"no {name} section")
    return [line for line in match.group(1).splitlines() if line.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError("no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design = {"die": [int(value) / dbu for value in die.groups()], "rows": [],
              "components": {}, "pins": {}, "nets": {}, "special_layers": set()}

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / dbu, y / dbu, count_x * step_x / dbu, count_y, step_y / dbu))
    if not design["rows"]:
        raise CheckError("no ROW statements")

    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", statement)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in statements(section(text, "PINS")):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*);$", statement)
        if not match:
            raise CheckError(f"unparsed pin: {statement[:80]}")
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        design["pins"][name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }

    for statement in statements(section(text, "NETS")):
        match = re.match(r"-\s+(\S+)(.*);$", statement)
        if not match:
            raise CheckError(f"unparsed net: {statement[:80]}")
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["nets"][name] = {
            "connections": [tuple(pair) for pair in connections if not re.match(r"-?\d+$", pair[0])],
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest)),
        }

    special = re.search(r"^SPECIALNETS\s+\d+\s*;\s*$(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if special:
        body = special.group(1)
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))
        design["special_wires"] = {}
        wire = r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\([^)]*\)\s+\("
        for layer, width, shape in re.findall(wire, body):
            if int(width) > 0:
                design["special_wires"].setdefault(shape, set()).add(layer)
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# GEOMETRY
def orient_point(orient, width, height, x, y):
    transforms = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in transforms:
        raise CheckError(f"unknown orientation {orient}")
    return transforms[orient]


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_face(component, masters):
    master = masters[component["master"]]
    box = box_of(component, masters)
    xs = []
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        x, _ = orient_point(component["orient"], master["width"], master["height"], *pin["center"])
        xs.append(component["x"] + x)
    if not xs:
        raise CheckError(f"{component['master']} has no signal pins in its LEF")
    middle = (box[0] + box[2]) / 2
    return "east" if sum(xs) / len(xs) > middle else "west"


def bus_index(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# CHECKS
def check_settings(settings, results):
    for name, wanted in SETTINGS.items():
        value = settings.get(name)
        if value is None:
            results.append(("settings", False, f"{name} is not set"))
        elif wanted is not None and value != wanted:
            results.append(("settings", False, f"{name} is {value}, target {wanted}"))
    channel = float(settings.get("PART_BANK_CHANNEL", "0"))
    results.append(("settings", channel >= BANK_CHANNEL_UM - 1e-6,
                    f"bank channel setting {channel} um, target {BANK_CHANNEL_UM} um"))


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] + row[3] * row[4] for row in rows))


def check_utilization(design, masters, results):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} ({name})")
        if master["class"].startswith("CORE SPACER") or "FILL" in component["master"].upper() \
                or component["master"].startswith("DECAP"):
            continue
        area += master["width"] * master["height"]
    share = 100.0 * area / core_area
    low, high = PLACED_UTILIZATION_PCT
    results.append(("utilization", low <= share <= high,
                    f"placed utilization {share:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                    f"target {low:.0f} to {high:.0f}%"))


def check_macros(design, masters, settings, results):
    core = core_box(design)
    tags = sorted((component for component in design["components"].values() if component["master"] == TAG_MACRO),
                  key=lambda component: component["x"] if component["x"] is not None else -1)
    victims = [component for component in design["components"].values() if component["master"] == VICTIM_MACRO]
    results.append(("macros", len(tags) == 8 and len(victims) == 1,
                    f"{len(tags)} tag macros and {len(victims)} victim buffer, target 8 and 1"))
    if len(tags) != 8 or len(victims) != 1:
        return

    for component in tags + victims:
        if component["status"] not in ("FIXED", "FIRM", "PLACED") or component["x"] is None:
            results.append(("macros", False, f"{component['master']} is not placed"))
            return
        box = box_of(component, masters)
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and \
            box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        results.append(("macros", inside, f"macro at ({box[0]:.2f}, {box[1]:.2f}) inside the core"))

    rows_y = {round(component["y"], 3) for component in tags}
    results.append(("macros", len(rows_y) == 1, f"tag macros in one row (y {sorted(rows_y)})"))

    for bank in range(4):
        west, east = tags[2 * bank], tags[2 * bank + 1]
        west_box, east_box = box_of(west, masters), box_of(east, masters)
        faces = (pin_face(west, masters), pin_face(east, masters))
        results.append(("orientation", west["orient"] == "FN" and faces[0] == "east",
                        f"bank {bank} west macro {west['orient']} with pins {faces[0]}, target MY (FN) with pins east"))
        results.append(("orientation", east["orient"] == "N" and faces[1] == "west",
                        f"bank {bank} east macro {east['orient']} with pins {faces[1]}, target R0 (N) with pins west"))
        channel = east_box[0] - west_box[2]
        results.append(("channel", BANK_CHANNEL_UM - 1e-6 <= channel <= BANK_CHANNEL_UM + SNAP_UM,
                        f"bank {bank} pin channel {channel:.3f} um, target {BANK_CHANNEL_UM} um"))
        if bank < 3:
            back = box_of(tags[2 * bank + 2], masters)[0] - east_box[2]
            results.append(("channel", -1e-6 <= back <= SNAP_UM,
                            f"banks {bank} and {bank + 1} back to back with {back:.3f} um between"))

    victim = victims[0]
    victim_box = box_of(victim, masters)
    column = core[2] - victim_box[2]
    wanted = float(settings.get("PART_VICTIM_COLUMN", "0"))
    results.append(("orientation", victim["orient"] == "FN" and pin_face(victim, masters) == "east",
                    f"victim buffer {victim['orient']} with pins {pin_face(victim, masters)}, target MY (FN) with pins east"))
    results.append(("channel", wanted > 0 and abs(column - wanted) <= SNAP_UM,
                    f"victim buffer output column {column:.3f} um, setting {wanted} um"))


def check_keepouts(design, masters, settings, results):
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    macros = [box_of(component, masters) for component in design["components"].values()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["x"] is not None]
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = box_of(component, masters)
        for macro in macros:
            if box[0] < macro[2] + halo - 1e-3 and box[2] > macro[0] - halo + 1e-3 and \
                    box[1] < macro[3] + halo - 1e-3 and box[3] > macro[1] - halo + 1e-3:
                intruders.append(name)
                break
    results.append(("keepout", halo > 0 and not intruders,
                    f"{len(intruders)} cells within the {halo} um macro keep-out {intruders[:3]}"))


def check_pins(design, results):
    die = design["die"]
    bad_side = []
    unplanned = []
    buses = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            results.append(("routing layers", pin["layer"] == SUPPLY_PIN_LAYER,
                            f"supply pin {name} on {pin['layer']}, target {SUPPLY_PIN_LAYER}"))
            continue
        if pin["x"] is None or pin["layer"] is None:
            bad_side.append(f"{name} unplaced")
            continue
        rule = next((rule for rule in PIN_SIDES if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[0])), None)
        if rule is None:
            unplanned.append(name)
            continue
        _, edge, layers = rule
        sides = {"west": abs(pin["x"] - die[0]) < 1.0, "east": abs(pin["x"] - die[2]) < 1.0,
                 "south": abs(pin["y"] - die[1]) < 1.0, "north": abs(pin["y"] - die[3]) < 1.0}
        if not sides[edge] or pin["layer"] not in layers:
            bad_side.append(f"{name} ({pin['layer']}, {pin['x']:.1f} {pin['y']:.1f})")
        base, index = bus_index(name)
        if index is not None:
            along = pin["x"] if edge in ("north", "south") else pin["y"]
            buses.setdefault(base, []).append((index, along))
    results.append(("pin sides", not bad_side and not unplanned,
                    f"{len(bad_side)} pins off their edge or layer {bad_side[:3]}, {len(unplanned)} outside the plan {unplanned[:3]}"))
    misordered = []
    for base, bits in buses.items():
        positions = [along for _, along in sorted(bits)]
        if any(later <= earlier for earlier, later in zip(positions, positions[1:])):
            misordered.append(base)
    results.append(("pin order", not misordered,
                    f"{len(buses)} buses, {len(misordered)} not in ascending bit order {misordered[:3]}"))


def check_layers(design, results):
    low, high = (int(layer[1:]) for layer in ROUTING_LAYERS)
    signal_layers = set()
    for net in design["nets"].values():
        signal_layers |= net["layers"]
    for pin in design["pins"].values():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"]:
            signal_layers.add(pin["layer"])
    out_of_range = sorted(layer for layer in signal_layers if not low <= int(layer[1:]) <= high)
    results.append(("routing layers", not out_of_range,
                    f"signal layers {sorted(signal_layers)}, allowed M{low} to M{high}"))
    supply_high = sorted(layer for layer in design["special_layers"] if int(layer[1:]) > high)
    results.append(("routing layers", bool(design["special_layers"]) and not supply_high,
                    f"supply layers {sorted(design['special_layers'])}, none above M{high}"))
    wires = design.get("special_wires", {})
    for shape, layers in SUPPLY_WIRES.items():
        found = wires.get(shape, set())
        results.append(("routing layers", found == layers,
                        f"supply {shape.lower()} wires on {sorted(found)}, target {sorted(layers)}"))


def is_repeater(master):
    return re.match(r"(BUF|INV|HB\d)", master) is not None


def check_scan(design, settings, results):
    components = design["components"]
    pin_net = {}
    loads = {}
    drivers = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            pin_net[(inst, pin)] = net_name
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                else:
                    loads.setdefault(net_name, []).append((inst, pin))
            elif pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                drivers[net_name] = (inst, pin)
            else:
                loads.setdefault(net_name, []).append((inst, pin))

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain_flops = sorted(name for name, component in components.items() if component["master"].startswith("DFF"))
    results.append(("scan", not plain_flops and bool(scan_flops),
                    f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan {plain_flops[:3]}"))

    # Follows a net through repeaters to the scan inputs and output ports it reaches.
    def reach(net_name, inversions):
        found = []
        stack = [(net_name, inversions)]
        while stack:
            current, parity = stack.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin, parity))
                elif pin == "SI" and inst in scan_flops:
                    found.append((inst, pin, parity))
                elif pin == "A" and is_repeater(components[inst]["master"]):
                    output = pin_net.get((inst, "Y"))
                    if output:
                        stack.append((output, parity + components[inst]["master"].startswith("INV")))
        return found

    avoid = settings.get("PART_SCAN_SYNC_FIRST_STAGE", "")
    chained = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            results.append(("scan", False, f"scan_in[{chain}] drives nothing"))
            continue
        parity, length, last, net_name, ended = 0, 0, None, start, None
        while ended is None:
            reached = [entry for entry in reach(net_name, parity)
                       if entry[0] != "PIN" or entry[1].startswith("scan_out")]
            if len(reached) != 1:
                ended = f"branches or stops after {length} flops at {[entry[:2] for entry in reached][:3]}"
                break
            inst, pin, parity = reached[0]
            if inst == "PIN":
                ended = pin
                break
            if inst in chained:
                ended = f"loops back to {inst}"
                break
            chained.add(inst)
            length += 1
            last = inst
            parity += 1
            net_name = pin_net.get((inst, "QN"))
            if net_name is None:
                ended = f"ends at {inst} with no QN net"
        good_end = ended == f"scan_out[{chain}]"
        lengths.append(length)
        results.append(("scan", good_end, f"chain {chain}: {length} flops from scan_in[{chain}] to {ended}"))
        if good_end:
            results.append(("scan", parity % 2 == 0,
                            f"chain {chain} {'inverts' if parity % 2 else 'keeps'} the shifted data port to port"))
            plain_name = last.replace("\\", "") if last else ""
            results.append(("scan", not (avoid and fnmatch.fnmatchcase(plain_name, avoid)),
                            f"chain {chain} ends on {plain_name}"))
    missing = sorted(scan_flops - chained)
    results.append(("scan", not missing, f"{len(missing)} scan flops on no chain {missing[:3]}"))
    if len(lengths) == SCAN_CHAINS and lengths:
        results.append(("scan", max(lengths) - min(lengths) <= 1, f"chain lengths {lengths}"))

    # Every scan enable, flops and clock gates alike, comes from scan_en through repeaters.
    def source_of(net_name):
        parity = 0
        for _ in range(64):
            driver = drivers.get(net_name)
            if driver is None:
                return None, parity
            inst, pin = driver
            if inst == "PIN":
                return pin, parity
            master = components[inst]["master"]
            if not is_repeater(master):
                return inst, parity
            parity += master.startswith("INV")
            net_name = pin_net.get((inst, "A"))
        return None, parity

    wrong = []
    enables = 0
    for name, component in components.items():
        master = component["master"]
        if not (master.startswith("SDF") or master.startswith("ICG")):
            continue
        enables += 1
        net_name = pin_net.get((name, "SE"))
        source, parity = source_of(net_name) if net_name else (None, 0)
        if source != "scan_en" or parity % 2:
            wrong.append(name)
    results.append(("scan", enables > 0 and not wrong,
                    f"{enables} scan enables, {len(wrong)} not driven by scan_en {wrong[:3]}"))


# CASES
def apply_edits(design, settings, edits):
    for edit in edits:
        kind = edit["edit"]
        if kind == "orient":
            matches = sorted((name for name, component in design["components"].items()
                              if component["master"] == edit["master"]),
                             key=lambda name: design["components"][name]["x"])
            design["components"][matches[edit["index"]]]["orient"] = edit["orient"]
        elif kind == "move":
            matches = sorted((name for name, component in design["components"].items()
                              if component["master"] == edit["master"]),
                             key=lambda name: design["components"][name]["x"])
            design["components"][matches[edit["index"]]]["x"] += edit["dx"]
        elif kind == "pin_layer":
            design["pins"][edit["pin"]]["layer"] = edit["layer"]
        elif kind == "cut_scan":
            flops = sorted(name for name, component in design["components"].items()
                           if component["master"].startswith("SDF"))
            cut = (flops[edit["index"]], "SI")
            for net in design["nets"].values():
                net["connections"] = [pair for pair in net["connections"] if pair != cut]
        elif kind == "setting":
            settings[edit["name"]] = edit["value"]
        else:
            raise CheckError(f"unknown edit {kind}")


def run_checks(design, masters, settings):
    results = []
    check_settings(settings, results)
    check_utilization(design, masters, results)
    check_macros(design, masters, settings, results)
    check_keepouts(design, masters, settings, results)
    check_pins(design, results)
    check_layers(design, results)
    check_scan(design, settings, results)
    return results


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed partition")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--case", help="JSON case: edits that must make named checks fail")
    parser.add_argument("--json", help="write the results here")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_settings(args.config)
        case = None
        if args.case:
            with open(args.case) as handle:
                case = json.load(handle)
            design = copy.deepcopy(design)
            apply_edits(design, settings, case["edits"])
        results = run_checks(design, masters, settings)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL could not check: {error}")
        return 1

    for name, passed, text in results:
        print(f"{'pass' if passed else 'FAIL'} {name:15s} {text}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump([{"check": name, "pass": passed, "text": text} for name, passed, text in results], handle, indent=1)

    failed = {name for name, passed, _ in results if not passed}
    if case is None:
        print(f"FLOORPLAN CHECK {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0

    expected = set(case["fails"])
    unexpected = failed - expected
    missed = expected - failed
    print(f"case {args.case}: failed {sorted(failed)}, expected {sorted(expected)}")
    if missed or unexpected:
        print("CASE FAIL: the check did not fail as the case expects")
        return 1
    print("CASE PASS: the check failed as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
