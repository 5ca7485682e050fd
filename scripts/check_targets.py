#!/usr/bin/env python3
# ===========================================================================
# check_targets.py   Placed design against the project's size targets
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 0.50
# The outline is sized at 50% from the synthesized netlist, and rows and
# sites round the core by well under half a point. The scan swap (about
# 1.7 points) and the buffers of timing repair come after the outline is
# fixed, so up to 5 points above the target are accepted. A figure below
# 49.5% means that the outline is too large.
UTILIZATION_BELOW = 0.005
UTILIZATION_ABOVE = 0.05

ASPECT_TARGET = 1.2
# The height is rounded to whole rows of 0.27 um, and the macro row
# fixes the width to the placement grid.
ASPECT_TOLERANCE = 0.02

SLVT_PATTERN = re.compile(r"_ASAP7_75t_SL$")
SLVT_SHARE_MAX = 0.28

# Hold buffers are found by name. The resizer names every buffer that it
# adds from a base name and a shared counter, and its hold repair uses the
# base "hold" (hold8137), where design and setup repair use "rebuffer",
# "load_slew" and "remap". Every resizer instance is written with SOURCE
# TIMING, which is required too, so no synthesized instance named hold*
# can be taken.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_AREA_MAX = 0.08

# Planned size of the specification, corrected from the first placement
PLANNED_CELLS = 29000
# Synthesis settings alone move the count by half, so a count within half
# of the planned size is taken as about the planned size.
CELL_COUNT_TOLERANCE = 0.5

TARGETS = ("utilization", "aspect", "slvt", "hold", "cells")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.site = {}

    def read(self, path):
        macro = None
        site = None
        pin_depth = 0
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "MACRO" and len(words) == 2:
                macro = words[1]
                pin_depth = 0
            elif key in ("PIN", "OBS") and macro:
                pin_depth += 1
            elif key == "CLASS" and macro and pin_depth == 0:
                self.kind[macro] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro and pin_depth == 0:
                    self.size[macro] = size
                elif site:
                    self.site[site] = size
            elif key == "END" and len(words) == 2:
                if site and words[1] == site:
                    site = None
                elif macro and words[1] == macro:
                    macro = None
                elif macro:
                    pin_depth = max(0, pin_depth - 1)
            elif key == "END" and len(words) == 1 and macro:
                pin_depth = max(0, pin_depth - 1)


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "source", "status")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.source = None
        self.status = None


class Design:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not units:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
        self.dbu = int(units.group(1))

        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x), int(y), int(count_x), int(count_y),
                              int(step_x or 0), int(step_y or 0)))
        if not self.rows:
            raise ValueError(f"{path}: no ROW statements")

        body = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
        if not body:
            raise ValueError(f"{path}: no COMPONENTS section")
        self.components = []
        for statement in body.group(2).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise ValueError(f"{path}: unreadable component '{statement.strip()[:60]}'")
            component = Component(words[1].replace("\\", ""), words[2])
            for index, word in enumerate(words):
                if word == "SOURCE":
                    component.source = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    component.status = word
            self.components.append(component)
        if len(self.components) != int(body.group(1)):
            raise ValueError(f"{path}: COMPONENTS {body.group(1)} declared, {len(self.components)} read")

    def core(self, library):
        left = bottom = float("inf")
        right = top = float("-inf")
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in library.site:
                raise ValueError(f"site {site} is in no LEF")
            width, height = library.site[site]
            left = min(left, x / self.dbu)
            bottom = min(bottom, y / self.dbu)
            right = max(right, x / self.dbu + max(count_x - 1, 0) * step_x / self.dbu + width)
            top = max(top, y / self.dbu + max(count_y - 1, 0) * step_y / self.dbu + height)
        return left, bottom, right, top


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def measure(design, library):
    missing = sorted({c.master for c in design.components if c.master not in library.size})
    if missing:
        raise ValueError(f"{len(missing)} masters are in no LEF, such as {', '.join(missing[:5])}")
    unplaced = [c.name for c in design.components if c.status not in ("PLACED", "FIXED", "COVER")]
    if unplaced:
        raise ValueError(f"{len(unplaced)} instances are not placed, such as {', '.join(unplaced[:5])}")

    figures = {"cells": 0, "cell_area": 0.0, "tap_area": 0.0, "macro_area": 0.0,
               "slvt": 0, "hold": 0, "hold_area": 0.0}
    for component in design.components:
        kind = library.kind.get(component.master, "")
        width, height = library.size[component.master]
        area = width * height
        if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
            figures["macro_area"] += area
        elif kind == "CORE WELLTAP":
            figures["tap_area"] += area
        elif kind in ("CORE SPACER", "CORE ANTENNACELL") or kind.startswith("COVER"):
            continue
        else:
            figures["cells"] += 1
            figures["cell_area"] += area
            if SLVT_PATTERN.search(component.master):
                figures["slvt"] += 1
            if HOLD_NAME.match(component.name) and component.source == "TIMING":
                figures["hold"] += 1
                figures["hold_area"] += area

    left, bottom, right, top = design.core(library)
    figures["core_width"] = right - left
    figures["core_height"] = top - bottom
    figures["core_area"] = figures["core_width"] * figures["core_height"]
    return figures


def judge(figures, selected, skipped, planned_cells):
    lines = []

    def item(name, verdict, figure, limit):
        lines.append((verdict, name, figure, limit))

    def ratio(numerator, denominator):
        return numerator / denominator if denominator else 0.0

    used = figures["cell_area"] + figures["tap_area"] + figures["macro_area"]
    utilization = ratio(used, figures["core_area"])
    low = UTILIZATION_TARGET - UTILIZATION_BELOW
    high = UTILIZATION_TARGET + UTILIZATION_ABOVE
    item("utilization", low <= utilization <= high,
         f"{100 * utilization:.1f}% ({used:.0f} of {figures['core_area']:.0f} um2)",
         f"{100 * UTILIZATION_TARGET:.0f}%, accepted {100 * low:.1f}% to {100 * high:.1f}%")

    aspect = ratio(figures["core_width"], figures["core_height"])
    item("aspect", abs(aspect - ASPECT_TARGET) <= ASPECT_TARGET * ASPECT_TOLERANCE,
         f"{aspect:.3f} ({figures['core_width']:.2f} x {figures['core_height']:.2f} um)",
         f"{ASPECT_TARGET} +-{100 * ASPECT_TOLERANCE:.0f}%")

    slvt = ratio(figures["slvt"], figures["cells"])
    item("slvt", figures["cells"] > 0 and slvt <= SLVT_SHARE_MAX,
         f"{100 * slvt:.1f}% ({figures['slvt']} of {figures['cells']} cells)",
         f"at most {100 * SLVT_SHARE_MAX:.0f}%")

    hold = ratio(figures["hold_area"], figures["cell_area"])
    item("hold", figures["cell_area"] > 0 and hold < HOLD_AREA_MAX,
         f"{100 * hold:.2f}% ({figures['hold']} buffers, {figures['hold_area']:.1f} of "
         f"{figures['cell_area']:.0f} um2)",
         f"under {100 * HOLD_AREA_MAX:.0f}%")

    count = ratio(figures["cells"], planned_cells)
    item("cells", abs(count - 1) <= CELL_COUNT_TOLERANCE,
         f"{figures['cells']} cells, {count:.2f} of {planned_cells}",
         f"{1 - CELL_COUNT_TOLERANCE:.2f} to {1 + CELL_COUNT_TOLERANCE:.2f} of the planned size")

    failed = False
    for verdict, name, figure, limit in lines:
        if name in skipped:
            print(f"N/A   {name:<12} {figure}; not judged: {skipped[name]}")
        elif name not in selected:
            print(f"N/A   {name:<12} {figure}; not judged: not selected")
        else:
            print(f"{'PASS' if verdict else 'FAIL':<5} {name:<12} {figure}; limit {limit}")
            failed |= not verdict
    return failed


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF to the size targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, given once for each")
    parser.add_argument("--only", default=",".join(TARGETS),
                        help=f"targets to judge, from {','.join(TARGETS)}")
    parser.add_argument("--skip", action="append", default=[], metavar="TARGET=REASON",
                        help="leave a target unjudged and print the reason")
    parser.add_argument("--planned-cells", type=int, default=PLANNED_CELLS)
    arguments = parser.parse_args()

    selected = [name.strip() for name in arguments.only.split(",") if name.strip()]
    skipped = {}
    for entry in arguments.skip:
        name, _, reason = entry.partition("=")
        skipped[name.strip()] = reason.strip() or "skipped"
    unknown = [name for name in selected + list(skipped) if name not in TARGETS]
    if unknown or not arguments.lef:
        print(f"FAIL  arguments: unknown targets {unknown}" if unknown else "FAIL  arguments: no --lef")
        return 1

    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        design = Design(arguments.def_path)
        figures = measure(design, library)
    except (OSError, ValueError) as error:
        print(f"FAIL  read: {error}")
        return 1

    print(f"design {arguments.def_path}")
    failed = judge(figures, selected, skipped, arguments.planned_cells)
    print(f"check_targets: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
