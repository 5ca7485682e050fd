#!/usr/bin/env python3
# ===========================================================================
# deck_pick_map.py   How often the rule deck's draws pick each window of
#                    the die, from screened draws
# ===========================================================================
#
# Each line of the screen list (runs/deck_screen.txt, written by
# scripts/deck_screen.sh) gives one seed and the grid cells of the 72
# windows that its draw cut, as scripts/deck_seed_screen.py places them
# against an empty list:
#
#     seed 31: new 71 of 72 (1 unplaced): 7,0 9,0 ...
#
# The script counts, for each grid cell, the seeds whose draw picked it,
# and prints the counts as a map (top row first) and a histogram. It
# judges nothing. A line that cannot be parsed, a seed given twice, a
# cell outside the grid, a cell given twice in one line, or a count of
# cells that differs from the line's own figure stops it with exit
# code 1.
#
# Usage: deck_pick_map.py --columns C --rows R SCREEN_LIST

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LINE = re.compile(r"^seed (\d+): new (\d+) of (\d+) \((\d+) unplaced\):((?: \d+,\d+)*)$")


def main():
    parser = argparse.ArgumentParser(description="Pick counts of the die's windows over screened draws.")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("screen_list")
    arguments = parser.parse_args()
    counts, seeds = Counter(), set()
    try:
        lines = Path(arguments.screen_list).read_text().splitlines()
    except OSError as error:
        print(f"deck_pick_map: FAIL, {error}")
        return 1
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{arguments.screen_list}:{number}"
        match = LINE.match(line)
        if not match:
            print(f"deck_pick_map: FAIL, {where}: unparsed line")
            return 1
        seed, new, windows, unplaced = (int(match.group(index)) for index in range(1, 5))
        cells = [tuple(map(int, cell.split(","))) for cell in match.group(5).split()]
        if seed in seeds:
            print(f"deck_pick_map: FAIL, {where}: seed {seed} given twice")
            return 1
        if len(cells) != new or new + unplaced != windows:
            print(f"deck_pick_map: FAIL, {where}: {len(cells)} cells, {unplaced} unplaced, for {new} of {windows}")
            return 1
        if len(set(cells)) != len(cells):
            print(f"deck_pick_map: FAIL, {where}: a cell given twice")
            return 1
        for column, row in cells:
            if not (0 <= column < arguments.columns and 0 <= row < arguments.rows):
                print(f"deck_pick_map: FAIL, {where}: cell {column},{row} outside the grid")
                return 1
        seeds.add(seed)
        counts.update(cells)
    if not seeds:
        print(f"deck_pick_map: FAIL, {arguments.screen_list}: no seed")
        return 1
    total = arguments.columns * arguments.rows
    print(f"deck_pick_map: {len(seeds)} screened draws; windows picked by one draw or more: "
          f"{len(counts)} of {total}")
    print("row | picks per column 0.." + str(arguments.columns - 1))
    for row in range(arguments.rows - 1, -1, -1):
        print(f"{row:3d} |" + "".join(f"{counts.get((column, row), 0):3d}" for column in range(arguments.columns)))
    histogram = Counter(counts.get((column, row), 0)
                        for column in range(arguments.columns) for row in range(arguments.rows))
    print("picks: windows " + ", ".join(f"{picks}: {histogram[picks]}" for picks in sorted(histogram)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
