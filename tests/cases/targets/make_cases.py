#!/usr/bin/env python3
# ===========================================================================
# make_cases.py   Small placed DEFs for the size-target checks
# ===========================================================================

import math
import sys
from pathlib import Path

CELLS = 400
SITE_WIDTH = 54
ROW_HEIGHT = 270
DBU = 1000

# Masters and their widths in sites
INVERTER = ("INVx1_ASAP7_75t_L", 3)
BUFFER = ("BUFx2_ASAP7_75t_L", 5)
FLOP = ("DFFHQNx1_ASAP7_75t_L", 20)
SLVT_NAND = ("NAND2x1_ASAP7_75t_SL", 6)
TAP = ("TAPCELL_ASAP7_75t_L", 2)


def cell_list(cells, slvt_share, hold_share, unknown_master=False):
    listed = []
    hold = round(cells * hold_share)
    slvt = round(cells * slvt_share)
    for index in range(cells):
        if index < hold:
            listed.append((f"hold{100 + index}", BUFFER, "TIMING"))
        elif index < hold + slvt:
            listed.append((f"_{index}_", SLVT_NAND, None))
        elif index % 4 == 0:
            listed.append((f"_{index}_", FLOP, None))
        else:
            listed.append((f"_{index}_", INVERTER, None))
    if unknown_master:
        listed[-1] = (listed[-1][0], ("NAND7x9_ASAP7_75t_L", 6), None)
    return listed


def used_sites(cells):
    return sum(master[1] for _, master, _ in cells)


def write_def(path, cells, utilization, aspect):
    # Rows and columns give the aspect exactly, and inverters are added
    # until the utilization is reached, taps included.
    sites = used_sites(cells)
    columns_per_row = aspect * ROW_HEIGHT / SITE_WIDTH
    rows = max(4, math.ceil((sites / (utilization * columns_per_row)) ** 0.5))
    columns = round(columns_per_row * rows)
    taps = [(f"TAP_{row}_{side}", TAP, "DIST") for row in range(rows) for side in range(2)]
    cells = list(cells)
    while used_sites(cells) + used_sites(taps) < utilization * rows * columns:
        cells.append((f"_pad{len(cells)}_", INVERTER, None))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN targets_case ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {columns * SITE_WIDTH + 4320} {rows * ROW_HEIGHT + 4320} ) ;"]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2160 {2160 + row * ROW_HEIGHT} {orient} "
                     f"DO {columns} BY 1 STEP {SITE_WIDTH} 0 ;")

    everything = taps + cells
    lines.append(f"COMPONENTS {len(everything)} ;")
    row, column = 0, 0
    for name, (master, width), source in everything:
        if column + width > columns:
            row, column = row + 1, 0
        x = 2160 + column * SITE_WIDTH
        y = 2160 + min(row, rows - 1) * ROW_HEIGHT
        orient = "N" if row % 2 == 0 else "FS"
        source_text = f" + SOURCE {source}" if source else ""
        lines.append(f"    - {name} {master}{source_text} + PLACED ( {x} {y} ) {orient} ;")
        column += width
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


# Each bad case keeps the good one's figures except the one that it
# breaks. The check runs on them with --planned-cells CELLS.
def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    good = cell_list(CELLS, slvt_share=0.10, hold_share=0.02)
    write_def(out / "good.def", good, utilization=0.50, aspect=1.2)
    write_def(out / "bad_utilization.def", good, utilization=0.35, aspect=1.2)
    write_def(out / "bad_aspect.def", good, utilization=0.50, aspect=0.8)
    write_def(out / "bad_slvt.def", cell_list(CELLS, slvt_share=0.40, hold_share=0.02), 0.50, 1.2)
    write_def(out / "bad_hold.def", cell_list(CELLS, slvt_share=0.10, hold_share=0.30), 0.50, 1.2)
    write_def(out / "bad_cells.def", cell_list(3 * CELLS, slvt_share=0.10, hold_share=0.02), 0.50, 1.2)
    write_def(out / "bad_master.def", cell_list(CELLS, 0.10, 0.02, unknown_master=True), 0.50, 1.2)
    print(f"make_cases: {out}, planned cells {CELLS}")


if __name__ == "__main__":
    main()
