#!/usr/bin/env python3
# ===========================================================================
# check_handoff_gds.py   Top cell, outline and layer use of the hand-off GDS
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

SIGNAL_METALS = [f"M{index}" for index in range(1, 8)]
SIGNAL_VIAS = [f"V{index}" for index in range(0, 7)]
SUPPLY_METALS = ["M8", "M9"]
SUPPLY_VIAS = {"V7": ["M8"], "V8": ["M8", "M9"]}
NET_PROPERTY = 1
SUPPLY_NETS = {"VDD", "VSS"}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Kit layer map
# ---------------------------------------------------------------------------
# The technology file maps each LEF and DEF layer name to its GDS layer,
# and the layer properties name every layer that the kit draws.
def read_layer_map(technology, properties):
    text = Path(technology).read_text()
    names = {}
    for block in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", block):
            names.setdefault(name, (int(layer), int(datatype)))
    known = set(names.values())
    for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@\d+</source>", Path(properties).read_text()):
        known.add((int(layer), int(datatype)))
    for name in SIGNAL_METALS + SIGNAL_VIAS + SUPPLY_METALS + list(SUPPLY_VIAS) + ["V9", "DIEAREA"]:
        if name not in names:
            raise Unreadable(f"{technology} maps no layer {name}")
    return names, known


# ---------------------------------------------------------------------------
# LEF abstract: size and supply pins
# ---------------------------------------------------------------------------
def read_lef(path, design):
    text = Path(path).read_text()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(rf"^MACRO {re.escape(design)}\b(.*?)^END {re.escape(design)}\b", text, re.M | re.S)
    if not (units and macro):
        raise Unreadable(f"{path}: no units or MACRO {design}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    supply = {}
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(1), re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                supply.setdefault(layer, []).append([float(word) for word in words[1:5]])
    if not size or not supply:
        raise Unreadable(f"{path}: no size or supply pins")
    return (float(size.group(1)), float(size.group(2))), supply


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the hand-off GDS against the kit's layers and the LEF.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--design", default="huchen_vrf")
    parser.add_argument("--shown", type=int, default=5)
    arguments = parser.parse_args()

    try:
        names, known = read_layer_map(arguments.technology, arguments.properties)
        size, supply = read_lef(arguments.lef, arguments.design)
        if not Path(arguments.gds).is_file():
            raise Unreadable(f"no file {arguments.gds}")
        layout = db.Layout()
        layout.read(arguments.gds)
    except (OSError, RuntimeError, ValueError, Unreadable) as error:
        print(f"FAIL  read  {error}")
        print("handoff_gds: FAIL")
        return 1

    results = {}

    def report(item, faults, summary):
        results[item] = not faults
        if faults:
            shown = "; ".join(faults[:arguments.shown])
            more = f" and {len(faults) - arguments.shown} more" if len(faults) > arguments.shown else ""
            print(f"FAIL  {item}  {len(faults)} faults: {shown}{more}")
        else:
            print(f"PASS  {item}  {summary}")

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    faults = [] if tops == [arguments.design] else [f"top cells {tops}, not {arguments.design} alone"]
    report("gds-top", faults, f"{arguments.design} is the one top cell")
    if not results["gds-top"]:
        print("handoff_gds: FAIL")
        return 1
    top = layout.top_cell()

    def units(value):
        return round(value / layout.dbu)

    def region(layer_number):
        area = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == layer_number:
                area.insert(top.begin_shapes_rec(index))
        return area.merged()

    # Outline, from the die area shape
    faults = []
    outline = db.Box(0, 0, units(size[0]), units(size[1]))
    die = region(names["DIEAREA"][0])
    if die.count() != 1 or die.bbox() != outline:
        faults.append(f"die area {die.bbox()} is not the LEF's {outline}")
    if not top.bbox().inside(outline):
        faults.append(f"the layout {top.bbox()} reaches outside the LEF's {outline}")
    report("gds-outline", faults, f"{size[0]:g} x {size[1]:g} um as the LEF")

    # Layers of the kit
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        if count:
            used[(info.layer, info.datatype)] = count
    faults = [f"{layer}/{datatype} ({count} shapes)" for (layer, datatype), count in sorted(used.items())
              if (layer, datatype) not in known]
    report("gds-layers", faults, f"{len(used)} layers, each in the kit's layer map")

    # Supply metal: M8 and M9 hold the LEF's supply pins and nothing more,
    # V7 lies under M8 and V8 between M8 and M9.
    faults = []
    pins = {}
    for metal in SUPPLY_METALS:
        pins[metal] = db.Region([db.Box(*(units(value) for value in rect)) for rect in supply.get(metal, [])]).merged()
        drawn = region(names[metal][0])
        if pins[metal].is_empty():
            faults.append(f"the LEF has no supply pin on {metal}")
        stray = drawn - pins[metal]
        if not stray.is_empty():
            faults.append(f"{stray.count()} {metal} shapes outside the supply pins, first at {stray.bbox()}")
        missing = pins[metal] - drawn
        if not missing.is_empty():
            faults.append(f"{missing.count()} {metal} supply pin areas not drawn, first at {missing.bbox()}")
    for via, metals in SUPPLY_VIAS.items():
        room = pins[metals[0]]
        for metal in metals[1:]:
            room = room & pins[metal]
        stray = region(names[via][0]) - room
        if not stray.is_empty():
            faults.append(f"{stray.count()} {via} shapes outside the supply pins, first at {stray.bbox()}")
    above = region(names["V9"][0])
    if not above.is_empty():
        faults.append(f"{above.count()} V9 shapes above the top supply layer")
    report("gds-supply", faults, "M8 and M9 hold exactly the LEF's supply pins, V7 and V8 lie within them")

    # Signal metal, by the net names that the routing carries
    faults = []
    allowed = {names[name][0] for name in SIGNAL_METALS + SIGNAL_VIAS}
    named = 0
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        for shape in top.shapes(index).each():
            net = shape.property(NET_PROPERTY)
            if net is None:
                continue
            named += 1
            if str(net) not in SUPPLY_NETS and number not in allowed:
                faults.append(f"net {net} on {layout.get_info(index)} at {shape.bbox()}")
    if named == 0:
        faults.append("no routing shape carries a net name")
    report("gds-signal", faults, f"{named} routing shapes with net names, signals on M1 to M7 and V0 to V6 alone")

    if all(results.values()):
        print("handoff_gds: PASS")
        return 0
    print("handoff_gds: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
