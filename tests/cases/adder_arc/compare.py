#!/usr/bin/env python3
# compare.py   Setup and hold of the small netlist: block, block without
#              the adder's CON to SN arc, and its written timing model
#
# Prints the three side by side and states what they show. Exit code 1
# if a file is missing or unreadable.
import sys
from pathlib import Path


def read(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        figures[tuple(words[:3])] = None if words[3] == "none" else float(words[3])
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    out = Path(sys.argv[1])
    try:
        block, unbroken, model = (read(out / name) for name in ("block.txt", "block_no_con_sn.txt", "model.txt"))
    except (OSError, ValueError) as error:
        print(f"adder_arc: {error}")
        return 1
    print(f"{'port':6} {'edge':4} {'figure':6} {'block':>8} {'no CON->SN':>10} {'model':>8} {'model-block':>11}")
    arc_set, other = [], []
    for key in sorted(block):
        values = [block[key], unbroken.get(key), model.get(key)]
        if None in values:
            print(f"{key[0]:6} {key[1]:4} {key[2]:6} " + " ".join(f"{'none' if v is None else v:>8}" for v in values))
            continue
        difference = values[2] - values[0]
        print(f"{key[0]:6} {key[1]:4} {key[2]:6} {values[0]:8.2f} {values[1]:10.2f} {values[2]:8.2f} {difference:+11.2f}")
        # The arc sets a figure where the block needs more setup (a
        # longer path) or more hold (a shorter path) with it than without.
        arc = values[0] - values[1]
        (arc_set if arc > 0.05 else other).append((key, difference, values))
    for figure in ("setup", "hold"):
        rows = [row for row in arc_set if row[0][2] == figure]
        if rows:
            below = [row for row in rows if row[1] < -0.005]
            print(f"adder_arc: {figure}: the CON->SN arc sets {len(rows)} of the block's figures; the model is "
                  f"below the block in {len(below)} of them"
                  + (f" (by up to {max(-row[1] for row in below):.2f} ps, against the arc's "
                     f"{max(abs(row[2][0] - row[2][1]) for row in below):.2f} ps)" if below else ""))
        else:
            print(f"adder_arc: {figure}: the CON->SN arc sets none of the block's figures")
        rest = [row[1] for row in other if row[0][2] == figure]
        if rest:
            print(f"adder_arc: {figure}: elsewhere the model differs from the block by {min(rest):+.2f} to "
                  f"{max(rest):+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
