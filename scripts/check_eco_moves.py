#!/usr/bin/env python3
# ===========================================================================
# check_eco_moves.py   ECO layout against its start: moves and frozen cells
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

MOVED_SHARE_MAX = 0.02

# Flip-flops, latches and clock gates of the kit, by master name
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")


def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words == ["END", macro]:
                macro = None
    return classes


def read_components(path):
    text = Path(path).read_text(errors="replace")
    body = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in body.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unreadable component '{statement.strip()[:60]}'")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (word, words[index + 2], words[index + 3], words[index + 5])
        components[words[1].replace("\\", "")] = (words[2], place)
    if len(components) != int(body.group(1)):
        raise ValueError(f"{path}: COMPONENTS {body.group(1)} declared, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with the layout it started from.")
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF that the ECO wrote")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, given once for each")
    parser.add_argument("--max-share", type=float, default=MOVED_SHARE_MAX)
    parser.add_argument("--shown", type=int, default=5)
    arguments = parser.parse_args()

    try:
        if not arguments.lef:
            raise ValueError("no --lef")
        classes = read_classes(arguments.lef)
        start = read_components(arguments.start)
        eco = read_components(arguments.eco)
        missing = sorted({master for master, _ in list(start.values()) + list(eco.values())
                          if master not in classes})
        if missing:
            raise ValueError(f"{len(missing)} masters are in no LEF, such as {', '.join(missing[:5])}")
    except (OSError, ValueError) as error:
        print(f"FAIL  read: {error}")
        print("eco_moves: FAIL")
        return 1

    # Fill comes and goes with every ECO, and taps are fixed.
    cells = {name: value for name, value in start.items() if classes[value[0]] == "CORE"}
    moved = [name for name, (master, place) in cells.items() if name in eco and eco[name][1] != place]
    removed = [name for name in cells if name not in eco]
    added = [name for name, (master, _) in eco.items() if name not in start and classes[master] == "CORE"]
    resized = [name for name, (master, _) in cells.items() if name in eco and eco[name][0] != master]
    macros = [name for name, value in start.items()
              if classes[value[0]].startswith("BLOCK") and eco.get(name) != value]
    registers = [name for name in set(moved + removed + resized) if REGISTER.match(cells[name][0])]

    share = len(moved) / len(cells) if cells else 1.0
    print(f"start {arguments.start}: {len(cells)} placed cells")
    print(f"eco   {arguments.eco}: {len(added)} added, {len(resized)} resized")

    def item(name, failed, figure, limit, names=()):
        shown = f" ({', '.join(sorted(names)[:arguments.shown])})" if failed and names else ""
        print(f"{'FAIL' if failed else 'PASS':<5} {name:<10} {figure}; limit {limit}{shown}")
        return failed

    failed = False
    failed |= item("moved", share > arguments.max_share or not cells,
                   f"{len(moved)} cells, {100 * share:.2f}%", f"{100 * arguments.max_share:.0f}% of placed cells", moved)
    failed |= item("removed", bool(removed), f"{len(removed)} cells", "none", removed)
    failed |= item("macros", bool(macros), f"{len(macros)} changed", "none", macros)
    failed |= item("registers", bool(registers), f"{len(registers)} moved, resized or removed", "none", registers)
    print(f"eco_moves: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
