#!/usr/bin/env python3
# ===========================================================================
# deck_seed_screen.py   How many windows a deck draw in progress adds to
#                       those that earlier draws judged
# ===========================================================================
#
# A draw of the sign-off rule deck (make deck-draw SEED=N) first writes
# the layout cut of each window that it will judge, in about a minute and
# a half, and then spends 10 to 30 minutes running the deck on them. This
# script reads the cuts of a draw whose deck has started (each cut is
# written, and a deck job has begun: windowN.log.cmd), places each window
# on the die's grid as scripts/deck_windows.py does, and counts the
# places that are not in the earlier draws' list (the --list file of
# deck_windows.py). It judges nothing, and a draw that it screens counts
# for nothing until it has ended and deck_windows.py has read it.
#
# It is used to choose which seeds to run to their end: a draw whose
# windows were mostly judged before is stopped, and its seed is written
# down as screened out (runs/ record the seeds run and stopped).
#
# Usage: deck_seed_screen.py --windows N --total M DRAW_FOLDER LIST_FILE...
# Prints "new K of N" and exits 0; exits 1 where the draw has fewer cuts
# than N, no deck job yet, a cut that cannot be read, or a list line that
# cannot be parsed.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import deck_windows  # noqa: E402

LINE = re.compile(r"^\S+ window\d+\.gds (?:(\d+),(\d+) |unplaced:)")


def main():
    parser = argparse.ArgumentParser(description="Windows that a deck draw in progress adds.")
    parser.add_argument("--windows", type=int, required=True, help="windows that one draw judges")
    parser.add_argument("--total", type=int, required=True, help="windows of the die")
    parser.add_argument("draw", help="the draw's output folder (with drc/)")
    parser.add_argument("lists", nargs="+", help="deck_windows.py --list files of earlier draws")
    arguments = parser.parse_args()
    import klayout.db as db

    try:
        judged = set()
        for path in arguments.lists:
            for number, line in enumerate(Path(path).read_text().splitlines(), 1):
                match = LINE.match(line)
                if not match:
                    raise deck_windows.Fault(f"{path}:{number}: unparsed line")
                if match.group(1) is not None:
                    judged.add((int(match.group(1)), int(match.group(2))))
        folder = Path(arguments.draw) / "drc"
        cuts = sorted(folder.glob("window*.gds"))
        if len(cuts) != arguments.windows:
            raise deck_windows.Fault(f"{folder}: {len(cuts)} window cuts, not {arguments.windows}")
        if not list(folder.glob("window*.log.cmd")):
            raise deck_windows.Fault(f"{folder}: no deck job has started, so the cuts may be incomplete")
        die, windows = None, {}
        for cut in cuts:
            layout = db.Layout()
            try:
                layout.read(str(cut))
            except RuntimeError as error:
                raise deck_windows.Fault(f"{cut}: unreadable ({str(error).splitlines()[0]})")
            top = layout.top_cells()[0]
            box = top.dbbox()
            outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
            if die is None:
                die = outline
            elif outline != die:
                raise deck_windows.Fault(f"{cut}: top cell box {outline}, not the die {die}")
            centres = []
            for layer in layout.layer_indexes():
                for shape in top.begin_shapes_rec(layer):
                    shape_box = shape.shape().dbbox().transformed(shape.dtrans())
                    if not shape_box.empty() and max(shape_box.width(), shape_box.height()) <= deck_windows.SMALL_UM:
                        centres.append((shape_box.center().x, shape_box.center().y))
            windows[cut.name] = centres
        width, height = die[2] - die[0], die[3] - die[1]
        columns, rows = deck_windows.grid_of(arguments.total, width, height)
        placed = deck_windows.place_draw(windows, columns, rows, width / columns, height / rows, die)
    except deck_windows.Fault as error:
        print(f"deck_seed_screen: FAIL, {error}")
        return 1
    cells = {cell for cell, _, _, _ in placed.values() if cell is not None}
    new = sorted(cells - judged, key=lambda cell: (cell[1], cell[0]))
    unplaced = sum(1 for cell, _, _, _ in placed.values() if cell is None)
    print(f"new {len(new)} of {arguments.windows} ({unplaced} unplaced): "
          + " ".join(f"{column},{row}" for column, row in new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
