#!/usr/bin/env python3
# ===========================================================================
# check_handoff_pins.py   Abstract's pins against the final DEF and pin order
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")
SUPPLY_LAYERS = {"M8", "M9"}

# Both files are written on the same 1 nm grid (1000 units per um), so a
# shape that differs by one unit has moved.
TOLERANCE_DBU = 0

# The pin order file gives positions to 1 nm.
POSITION_DIGITS = 3

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------
def to_units(text, units, where):
    value = float(text) * units
    if abs(value - round(value)) > 1e-3:
        raise Unreadable(f"{where}: {text} um is off the {1 / units:g} um grid")
    return round(value)


def read_lef(path, design):
    lines = Path(path).read_text().splitlines()
    units = None
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[:2] == ["MACRO", design]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (to_units(words[1], units, where), to_units(words[3], units, where))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif pin is None:
            if words == ["END", design]:
                break
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            corners = [to_units(word, units, where) for word in words[1:5]]
            pin["shapes"].append((layer, tuple(corners)))
        elif words[0] in ("PORT", "END") or words[0].startswith("ANTENNA") or words[0] == "SHAPE":
            if words[0] == "END" and len(words) > 1:
                pin = None
        else:
            raise Unreadable(f"{where}: unread pin statement '{line.strip()}'")
    if units is None or size is None or not pins:
        raise Unreadable(f"{path}: no units, size or pins of MACRO {design}")
    return units, size, pins


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and section and special):
        raise Unreadable(f"{path}: no units, die area, PINS or SPECIALNETS section")
    die = [int(value) for value in die.groups()]

    pins = {}
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            raise Unreadable(f"{path}: unread pin statement '{statement[:60]}'")
        name = name.group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: [^(]*)?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers or re.search(r"\+ (POLYGON|VIA) ", port):
                raise Unreadable(f"{path}: pin {name} has a port without a placed rectangle")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *corners in layers:
                points = [turn(int(corners[0]), int(corners[1])), turn(int(corners[2]), int(corners[3]))]
                xs = sorted(x + point[0] - die[0] for point in points)
                ys = sorted(y + point[1] - die[1] for point in points)
                shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS declares {section.group(1)} pins and holds {len(statements)}")

    # Supply stripes on the top two layers, with flush ends
    stripes = {}
    for net in re.split(r"^\s*-\s+", special.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", net):
            half = int(width) // 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            box = (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
            stripes.setdefault(name, set()).add((layer, box))
    return int(units.group(1)), (die[2] - die[0], die[3] - die[1]), pins, stripes


# ---------------------------------------------------------------------------
# Pin order file
# ---------------------------------------------------------------------------
def read_order(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in EDGES:
            raise Unreadable(f"{path}:{number}: unread line '{line[:60]}'")
        rows.append((words[0], words[1], words[2], float(words[3])))
    if not rows:
        raise Unreadable(f"{path}: no pins")
    return rows


def edge_of(rect, size):
    gaps = {"west": rect[0], "east": size[0] - rect[2], "south": rect[1], "north": size[1] - rect[3]}
    edge = min(gaps, key=gaps.get)
    along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
    return edge, gaps[edge], along


def same_box(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in zip(first, second))


def same_shapes(first, second, tolerance):
    if len(first) != len(second):
        return False
    remaining = list(second)
    for layer, box in first:
        match = next((shape for shape in remaining if shape[0] == layer and same_box(shape[1], box, tolerance)), None)
        if match is None:
            return False
        remaining.remove(match)
    return True


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off LEF pins with the final DEF and pin order.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--design", default="huchen_vrf")
    parser.add_argument("--tolerance", type=int, default=TOLERANCE_DBU, help="largest shape difference in DBU")
    parser.add_argument("--shown", type=int, default=5)
    arguments = parser.parse_args()

    try:
        lef_units, size, lef_pins = read_lef(arguments.lef, arguments.design)
        def_units, die, def_pins, stripes = read_def(arguments.def_file)
        order = read_order(arguments.pins)
        if lef_units != def_units:
            raise Unreadable(f"LEF has {lef_units} and DEF {def_units} units per um")
    except (OSError, ValueError, KeyError, IndexError, Unreadable) as error:
        print(f"FAIL  read  {error}")
        print("handoff_pins: FAIL")
        return 1

    tolerance = arguments.tolerance
    results = {}

    def report(item, faults, summary):
        results[item] = not faults
        if faults:
            shown = "; ".join(faults[:arguments.shown])
            more = f" and {len(faults) - arguments.shown} more" if len(faults) > arguments.shown else ""
            print(f"FAIL  {item}  {len(faults)} faults: {shown}{more}")
        else:
            print(f"PASS  {item}  {summary}")

    # Outline
    faults = [] if same_box(size, die, tolerance) else [f"LEF size {size} against DEF die {die}"]
    report("outline", faults, f"{size[0] / lef_units:g} x {size[1] / lef_units:g} um in both")

    # Signal pins, LEF against DEF
    faults = []
    supply = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name} in the LEF alone")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name} in the DEF alone")
    signals = sorted(set(lef_pins) & set(def_pins) - supply)
    for name in signals:
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"{name} is {lef_pin['direction']} in the LEF and {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            faults.append(f"{name} is used as {lef_pin['use']} in the LEF and {def_pin['use']} in the DEF")
        if not same_shapes(lef_pin["shapes"], def_pin["shapes"], tolerance):
            faults.append(f"{name} has {lef_pin['shapes']} in the LEF and {def_pin['shapes']} in the DEF")
    report("lef-def", faults, f"{len(signals)} signal pins alike in name, direction, layer and shape "
                              f"(within {tolerance} DBU)")

    # Supply pins: the M9 pins of the DEF and the M8 and M9 stripes of the grid
    faults = []
    for name in sorted(supply):
        lef_pin = lef_pins[name]
        def_pin = def_pins.get(name)
        layers = {layer for layer, _ in lef_pin["shapes"]}
        if layers != SUPPLY_LAYERS:
            faults.append(f"{name} has LEF pins on {sorted(layers)}, not on {sorted(SUPPLY_LAYERS)}")
        if def_pin is None:
            continue
        if (lef_pin["direction"], lef_pin["use"]) != (def_pin["direction"], def_pin["use"]):
            faults.append(f"{name} is {lef_pin['direction']} {lef_pin['use']} in the LEF and "
                          f"{def_pin['direction']} {def_pin['use']} in the DEF")
        lef_m9 = [shape for shape in lef_pin["shapes"] if shape[0] == "M9"]
        def_m9 = [shape for shape in def_pin["shapes"] if shape[0] == "M9"]
        if not same_shapes(lef_m9, def_m9, tolerance):
            faults.append(f"{name} M9 pins differ between the LEF and the DEF")
        if not same_shapes(lef_pin["shapes"], sorted(stripes.get(name, ())), tolerance):
            faults.append(f"{name} LEF pins are not exactly its M8 and M9 stripes in the DEF")
    if not supply:
        faults.append("no supply pins in the LEF")
    report("supply", faults, f"{', '.join(sorted(supply))} on {' and '.join(sorted(SUPPLY_LAYERS))}, "
                             "as the DEF's stripes")

    # Pin order file against the LEF
    faults = []
    placed = {}
    for name in sorted(set(lef_pins) - supply):
        shapes = lef_pins[name]["shapes"]
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes in the LEF, not one")
            continue
        layer, rect = shapes[0]
        edge, gap, along = edge_of(rect, size)
        if gap != 0:
            faults.append(f"{name} lies {gap} DBU inside the {edge} edge")
        placed[name] = (edge, layer, along / lef_units)
    names = [row[0] for row in order]
    if len(set(names)) != len(names):
        faults.append("the pin order file names a pin twice")
    for name in sorted(set(placed) - set(names)):
        faults.append(f"{name} is missing from the pin order file")
    for name in sorted(set(names) - set(placed)):
        faults.append(f"{name} is in the pin order file alone")
    limit = 0.5 * 10 ** -POSITION_DIGITS + 1e-9
    for name, edge, layer, position in order:
        if name not in placed:
            continue
        lef_edge, lef_layer, lef_position = placed[name]
        if (edge, layer) != (lef_edge, lef_layer) or abs(position - lef_position) > limit:
            faults.append(f"{name} is at {edge} {layer} {position:.3f} in the file and "
                          f"{lef_edge} {lef_layer} {lef_position:.3f} in the LEF")

    # West and east run from north to south, north and south from west to east.
    for edge in EDGES:
        listed = [row[0] for row in order if row[1] == edge and row[0] in placed]
        along = sorted((name for name in placed if placed[name][0] == edge),
                       key=lambda name: (-placed[name][2] if edge in ("west", "east") else placed[name][2], name))
        if listed != along:
            at = next(index for index, pair in enumerate(zip(listed + [None], along + [None])) if pair[0] != pair[1])
            faults.append(f"{edge} edge order differs at place {at + 1}: "
                          f"{(listed + [None])[at]} in the file, {(along + [None])[at]} in the LEF")
    counts = ", ".join(f"{edge} {sum(row[1] == edge for row in order)}" for edge in EDGES)
    report("pin-order", faults, f"{len(order)} pins in the LEF's edge, layer, position and order ({counts})")

    if all(results.values()):
        print("handoff_pins: PASS")
        return 0
    print("handoff_pins: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
