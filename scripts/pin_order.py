#!/usr/bin/env python3
# ======================================================================
# pin_order.py   Pin order file from the final DEF
# ======================================================================

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")

# Pin shape corners for each placement orientation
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


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or PINS section")
    return int(units.group(1)), [int(value) for value in die.groups()], int(section.group(1)), section.group(2)


def parse_pins(body, die):
    pins = []
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            fail(f"unreadable pin statement: {statement[:60]}")
        name = name.group(1)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue

        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(layers) != 1 or len(places) != 1:
            fail(f"{name} has {len(layers)} shapes and {len(places)} placements, not one of each")
        layer, *corners = layers[0]
        x, y, orientation = places[0]
        turn = ORIENTATIONS[orientation]
        points = [turn(int(corners[0]), int(corners[1])), turn(int(corners[2]), int(corners[3]))]
        xs = sorted(int(x) + point[0] for point in points)
        ys = sorted(int(y) + point[1] for point in points)

        # The pin must touch the die boundary.
        gaps = {
            "west": xs[0] - die[0],
            "east": die[2] - xs[1],
            "south": ys[0] - die[1],
            "north": die[3] - ys[1],
        }
        edge = min(gaps, key=gaps.get)
        if gaps[edge] != 0:
            fail(f"{name} lies {gaps[edge]} DEF units inside the {edge} edge")
        along = (ys[0] + ys[1]) / 2 if edge in ("west", "east") else (xs[0] + xs[1]) / 2
        pins.append((name, edge, layer, along))
    return len(statements), pins


def main():
    parser = argparse.ArgumentParser(description="Write the pin order file of a placed block.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    units, die, declared, body = read_def(arguments.def_file)
    found, pins = parse_pins(body, die)
    if found != declared:
        fail(f"PINS declares {declared} pins and holds {found}")
    if not pins:
        fail("no signal pins")

    # West and east run from north to south, north and south from west to east.
    order = {edge: rank for rank, edge in enumerate(EDGES)}
    pins.sort(key=lambda pin: (order[pin[1]], -pin[3] if pin[1] in ("west", "east") else pin[3], pin[0]))

    width = max(len(pin[0]) for pin in pins)
    with open(arguments.output, "w") as handle:
        handle.write(f"# {'name':<{width - 2}}  edge   layer  position_um\n")
        for name, edge, layer, along in pins:
            handle.write(f"{name:<{width}}  {edge:<5}  {layer:<5}  {along / units:10.3f}\n")

    counts = ", ".join(f"{edge} {sum(pin[1] == edge for pin in pins)}" for edge in EDGES)
    print(f"pin_order: {len(pins)} signal pins ({counts})")


if __name__ == "__main__":
    main()
