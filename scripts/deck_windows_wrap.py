#!/usr/bin/env python3
# ===========================================================================
# deck_windows_wrap.py   A report of scripts/deck_windows.py, wrapped for
#                        a run record
# ===========================================================================
#
# Reads the report that deck_windows.py printed for one revision (make
# deck-windows writes it as base.rpt and eco.rpt) and prints it again
# with every draw folder given from build/ on (an absolute path to the
# project's build folder is cut to its part from build/) and the never-
# judged list wrapped, six grid cells to a line. It changes no figure and
# leaves out no line. Exit code 1 on a line that is neither a draw line
# nor a deck_windows line, on a never-judged count that differs from the
# cells that follow it, or on a report with no summary lines.
#
# Usage: deck_windows_wrap.py REPORT > WRAPPED

import re
import sys
from pathlib import Path

DRAW = re.compile(r"^draw (\S+): (.*)$")
SUMMARY = re.compile(r"^deck_windows (\S+): (.*)$")
NEVER = re.compile(r"^deck_windows (\S+): never judged \((\d+)\):(.*)$")
CELL = re.compile(r"^\d+,\d+@\(-?[\d.]+,-?[\d.]+\)$")


def short(folder):
    """The folder from its build/ part on, where it holds one."""
    parts = folder.split("/")
    return "/".join(parts[parts.index("build"):]) if "build" in parts else folder


def main():
    if len(sys.argv) != 2:
        print("usage: deck_windows_wrap.py REPORT")
        return 1
    out, summaries = [], 0
    for number, line in enumerate(Path(sys.argv[1]).read_text().splitlines(), 1):
        never, draw, summary = NEVER.match(line), DRAW.match(line), SUMMARY.match(line)
        if never:
            cells = never.group(3).split()
            if len(cells) != int(never.group(2)) or not all(CELL.match(cell) for cell in cells):
                print(f"deck_windows_wrap: FAIL, line {number}: {never.group(2)} never judged, "
                      f"{len(cells)} cells given")
                return 1
            out.append(f"deck_windows {never.group(1)}: never judged ({never.group(2)}):")
            out += ["    " + " ".join(cells[start:start + 6]) for start in range(0, len(cells), 6)]
            summaries += 1
        elif draw:
            out.append(f"draw {short(draw.group(1))}: {draw.group(2)}")
        elif summary:
            out.append(line)
            summaries += 1
        else:
            print(f"deck_windows_wrap: FAIL, line {number}: unparsed: {line[:80]}")
            return 1
    if summaries < 3:
        print(f"deck_windows_wrap: FAIL, {summaries} of the 3 summary lines")
        return 1
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
