#!/usr/bin/env python3
# ===========================================================================
# make_case.py   Start and ECO DEFs for the ECO move check
# ===========================================================================

import sys
from pathlib import Path

CELLS = 100
SITE_WIDTH = 54
ROW_HEIGHT = 270

INVERTER = "INVx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
FLOP = "SDFHx1_ASAP7_75t_L"
FILL = "FILLER_ASAP7_75t_L"
TAP = "TAPCELL_ASAP7_75t_L"
MACRO = "fakeram_256x128"


def start_components():
    components = [("u_ram", MACRO, "FIXED", 10000, 10000, "N")]
    for row in range(4):
        components.append((f"TAP_{row}", TAP, "FIXED", 0, row * ROW_HEIGHT, "N"))
    for index in range(CELLS):
        master = FLOP if index % 10 == 0 else INVERTER
        components.append((f"_{index}_", master, "PLACED", 200 + (index % 25) * 6 * SITE_WIDTH,
                           (index // 25) * ROW_HEIGHT, "N"))
    components.append(("FILLER_0", FILL, "PLACED", 9000, 0, "N"))
    return components


def write_def(path, components):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 200000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, status, x, y, orient in components:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))


def moved(components, names, dx=SITE_WIDTH):
    return [(name, master, status, x + dx, y, orient) if name in names else (name, master, status, x, y, orient)
            for name, master, status, x, y, orient in components]


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    start = start_components()
    write_def(folder / "start.def", start)

    # Two buffers added, one inverter resized and two moved, the fill
    # placed anew: within the limits
    good = moved(start, {"_1_", "_2_"})
    good = [(name, BUFFER if name == "_3_" else master, status, x, y, orient)
            for name, master, status, x, y, orient in good if name != "FILLER_0"]
    good += [("hold1", BUFFER, "PLACED", 400, 3 * ROW_HEIGHT, "N"),
             ("hold2", BUFFER, "PLACED", 800, 3 * ROW_HEIGHT, "N"),
             ("FILLER_1", FILL, "PLACED", 9500, 0, "N")]
    write_def(folder / "good.def", good)

    # Three of 100 cells moved
    write_def(folder / "bad_moved.def", moved(start, {"_1_", "_2_", "_3_"}))
    # A removed inverter
    write_def(folder / "bad_removed.def", [component for component in start if component[0] != "_5_"])
    # The SRAM moved by one site
    write_def(folder / "bad_macros.def", moved(start, {"u_ram"}))
    # A scan flop moved
    write_def(folder / "bad_registers.def", moved(start, {"_10_"}))


if __name__ == "__main__":
    main()
