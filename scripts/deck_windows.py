#!/usr/bin/env python3
# ===========================================================================
# deck_windows.py   Windows of the die that the sign-off rule deck judged,
#                   merged over several draws
# ===========================================================================
#
# The sign-off command runs its rule deck on a draw of the die's windows
# (72 of 357 here) and writes, into the drc folder of each run, the
# layout cut of every window that it judged (windowN.gds, with its marker
# database windowN.lyrdb). It names no window's place. This script reads
# those files and the run's report.json only, and judges nothing:
#
#   * The number of windows judged and the die's number of windows come
#     from the run's note "the deck ran on N of the die's M windows"; the
#     die's outline from a window cut's top cell, whose box is the whole
#     die. The windows form a grid of C x R = M cells over the die, the
#     factorisation of M whose cells are nearest to square.
#   * A cut holds the shapes of its window and of a small halo around
#     it, whole long wires that cross it, and a few stray cells beyond
#     (a one-site cell 7 um away was seen in a cut over a memory bank).
#     The window is therefore placed by its small shapes (no side over
#     2 um: cell shapes, vias, short wires, on every layer): each is
#     counted in the grid cell that holds its centre, and the grid cell
#     with the most is the window's place, if it holds at least half of
#     them. The windows of one draw are distinct, so where two windows
#     of a draw would share a cell (a cut mostly over a memory bank, whose
#     few shapes lie partly in a neighbour's cell), the window with the
#     smaller share takes its next cell, if that holds a quarter of its
#     shapes; the report counts those second choices.
#   * A draw with fewer cuts or marker databases than its note says, a
#     cut that cannot be read, or a die that differs between cuts stop
#     the script with exit code 1. A window without small shapes, or
#     with no free grid cell that holds enough of them, is counted as
#     unplaced, and the union is then given as a range.
#
# Usage: deck_windows.py --revision NAME DRAW_FOLDER... [--list FILE] [--jobs N]
# where each DRAW_FOLDER is a sign-off run's output folder (it holds
# report.json and drc/).

import argparse
import json
import math
import multiprocessing
import re
import sys
from pathlib import Path

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SMALL_UM = 2.0           # largest side of a shape that places its window
SHARE_MIN = 0.5          # least share of a window's small shapes in its grid cell
SHARE_SECOND_MIN = 0.25  # the same, where a window of the draw took its first choice


class Fault(Exception):
    pass


def grid_of(total, width, height):
    """Columns and rows of TOTAL cells over the die, nearest to square."""
    best = None
    for columns in range(1, total + 1):
        if total % columns:
            continue
        rows = total // columns
        ratio = (width / columns) / (height / rows)
        score = abs(math.log(ratio))
        if best is None or score < best[0]:
            best = (score, columns, rows)
    return best[1], best[2]


def read_draw(folder):
    """The draw's note figures, its judged-rule markers and deck time, and
    the centres of the small shapes of each window cut."""
    import klayout.db as db

    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise Fault(f"{report_path}: unreadable ({error})")
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise Fault(f"{report_path}: no drc check")
    notes = [match for note in drc.get("notes", []) for match in [NOTE.search(note)] if match]
    if len(notes) != 1:
        raise Fault(f"{report_path}: no single note of the windows judged")
    judged, total = int(notes[0].group(1)), int(notes[0].group(2))
    violations = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if violations is None:
        raise Fault(f"{report_path}: no drc_violations figure")

    cuts = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    databases = list((folder / "drc").glob("window*.lyrdb"))
    if len(cuts) != judged or len(databases) != judged:
        raise Fault(f"{folder}: {len(cuts)} window cuts and {len(databases)} marker databases for the "
                    f"{judged} windows that its note gives")

    die = None
    windows = {}
    for cut in cuts:
        if not cut.with_suffix(".lyrdb").is_file():
            raise Fault(f"{cut}: no marker database beside it")
        layout = db.Layout()
        try:
            layout.read(str(cut))
        except RuntimeError as error:
            raise Fault(f"{cut}: unreadable ({str(error).splitlines()[0]})")
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Fault(f"{cut}: {len(tops)} top cells")
        top = tops[0]
        box = top.dbbox()
        outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        if box.empty() or outline[2] <= outline[0] or outline[3] <= outline[1]:
            raise Fault(f"{cut}: empty top cell")
        if die is None:
            die = outline
        elif outline != die:
            raise Fault(f"{cut}: top cell box {outline}, not the die {die} of the other cuts")
        centres = []
        for layer in layout.layer_indexes():
            for shape in top.begin_shapes_rec(layer):
                shape_box = shape.shape().dbbox().transformed(shape.dtrans())
                if not shape_box.empty() and max(shape_box.width(), shape_box.height()) <= SMALL_UM:
                    centres.append((shape_box.center().x, shape_box.center().y))
        windows[cut.name] = centres
    return {"folder": folder, "judged": judged, "total": total, "violations": violations,
            "seconds": drc.get("seconds"), "die": die, "windows": windows}


def read_draw_or_fault(folder):
    """read_draw, with a fault returned as its text (for a pool of workers)."""
    try:
        return read_draw(Path(folder))
    except Fault as error:
        return str(error)


def counts_of(centres, columns, rows, pitch_x, pitch_y, die):
    """Small shapes of a window cut by the grid cell that holds their centre."""
    counts = {}
    for x, y in centres:
        column = min(columns - 1, max(0, math.floor((x - die[0]) / pitch_x)))
        row = min(rows - 1, max(0, math.floor((y - die[1]) / pitch_y)))
        counts[(column, row)] = counts.get((column, row), 0) + 1
    return counts


def place_draw(windows, columns, rows, pitch_x, pitch_y, die):
    """Grid cell of each window of one draw: the windows of a draw are
    distinct, so they are placed in the order of their first choice's
    share, each on the cell with most of its small shapes that no window
    has yet taken. Returns {name: (cell, share, count, first choice)};
    cell is None where no free cell holds the least share."""
    ranked = []
    for name, centres in windows.items():
        counts = counts_of(centres, columns, rows, pitch_x, pitch_y, die)
        total = len(centres)
        choices = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
        ranked.append((-(choices[0][1] / total) if choices else 0.0, name, choices, total))
    taken, placed = set(), {}
    for _, name, choices, total in sorted(ranked):
        free = [(cell, count) for cell, count in choices if cell not in taken]
        least = SHARE_MIN if free and choices and free[0][0] == choices[0][0] else SHARE_SECOND_MIN
        if not free or free[0][1] / total < least:
            placed[name] = (None, free[0][1] / total if free else 0.0, total, False)
            continue
        cell, count = free[0]
        taken.add(cell)
        placed[name] = (cell, count / total, total, cell == choices[0][0])
    return placed


def main():
    parser = argparse.ArgumentParser(description="Merge the windows judged by several rule deck draws.")
    parser.add_argument("--revision", required=True, help="name of the layout, for the report")
    parser.add_argument("--list", help="file for the grid cells judged by each draw")
    parser.add_argument("draws", nargs="+", help="sign-off run folders, each with report.json and drc/")
    parser.add_argument("--jobs", type=int, default=1, help="draws read side by side")
    arguments = parser.parse_args()

    try:
        if arguments.jobs > 1:
            with multiprocessing.Pool(arguments.jobs) as pool:
                results = pool.map(read_draw_or_fault, arguments.draws)
        else:
            results = [read_draw_or_fault(folder) for folder in arguments.draws]
        faults = [result for result in results if isinstance(result, str)]
        if faults:
            raise Fault(faults[0])
        draws = results
        totals = {draw["total"] for draw in draws}
        dies = {draw["die"] for draw in draws}
        if len(totals) != 1 or len(dies) != 1:
            raise Fault(f"the draws differ in their die ({dies}) or number of windows ({totals})")
        total, die = totals.pop(), dies.pop()
        width, height = die[2] - die[0], die[3] - die[1]
        columns, rows = grid_of(total, width, height)
        pitch_x, pitch_y = width / columns, height / rows

        union, unplaced, second, lines, shares = set(), 0, 0, [], []
        for draw in draws:
            placed = place_draw(draw["windows"], columns, rows, pitch_x, pitch_y, die)
            cells = set()
            draw_unplaced = draw_second = 0
            for name in sorted(placed, key=lambda name: int(re.sub(r"\D", "", name) or -1)):
                cell, share, count, first = placed[name]
                if cell is None:
                    draw_unplaced += 1
                    lines.append(f"{draw['folder']} {name} unplaced: {count} small shapes, "
                                 f"at most {100 * share:.0f}% in a free grid cell")
                    continue
                cells.add(cell)
                shares.append(share)
                draw_second += 0 if first else 1
                lines.append(f"{draw['folder']} {name} {cell[0]},{cell[1]} {100 * share:.0f}% of {count} small shapes"
                             + ("" if first else ", its first choice taken by another window of the draw"))
            union |= cells
            unplaced += draw_unplaced
            second += draw_second
            seconds = draw["seconds"]
            print(f"draw {draw['folder']}: {draw['judged']} windows, {len(cells)} placed"
                  f"{f' ({draw_second} on a second choice)' if draw_second else ''}, {draw_unplaced} unplaced, "
                  f"{draw['violations']} markers in judged rules, deck "
                  f"{'?' if seconds is None else f'{seconds:.0f}'} s", flush=True)
    except Fault as error:
        print(f"deck_windows: FAIL, {error}")
        return 1

    never = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union,
                   key=lambda cell: (cell[1], cell[0]))
    markers = sum(draw["violations"] for draw in draws)
    share = len(union) / total
    print(f"deck_windows {arguments.revision}: grid {columns} x {rows} of {pitch_x:.3f} x {pitch_y:.3f} um; "
          f"placed windows hold {100 * min(shares):.0f}% to {100 * max(shares):.0f}% "
          f"(median {100 * sorted(shares)[len(shares) // 2]:.0f}%) of their small shapes in their grid cell; "
          f"{second} placed on a second choice")
    print(f"deck_windows {arguments.revision}: {len(draws)} draws judged {len(union)} of {total} windows "
          f"({100 * share:.1f}%)" + (f", and up to {unplaced} more among the unplaced" if unplaced else "")
          + f"; {markers} markers in judged rules")
    print(f"deck_windows {arguments.revision}: never judged ({len(never)}): "
          + " ".join(f"{column},{row}@({die[0] + (column + 0.5) * pitch_x:.1f},{die[1] + (row + 0.5) * pitch_y:.1f})"
                     for column, row in never))
    if arguments.list:
        Path(arguments.list).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
