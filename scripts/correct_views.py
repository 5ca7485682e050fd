#!/usr/bin/env python3
# ===========================================================================
# correct_views.py   Correction of a written timing view from the block's
#                    own port timing
# ===========================================================================
#
# The layout tool's timing model writer was seen to misstate some port
# figures of the block (doc/integration.rst, section 10):
#
#   * It leaves out the full adders' CON to SN arcs (FAx1: the sum output
#     SN is timed from the carry output CON as well as from A, B and CI).
#     Input ports whose latest path runs through such an arc get a setup
#     figure that is too small by that arc's delay: optimistic.
#   * Other figures come out larger than any path of the block (the late
#     clock-to-output of apb_pslverr, the hold of seq_rd2_valid):
#     pessimistic beyond the hand-off check's tolerance.
#   * Clock-to-output figures read between two load points of a table
#     can come out a fraction of a picosecond optimistic at the 10 fF
#     port load.
#
# This script corrects the written view at those ports. For every class
# port, corner and edge of the port's signal it compares the view's
# figure, read as a parent reads the view (handoff_load.tcl, model
# session), with the block's own figure (handoff.tcl, from the same
# layout, parasitics and constraints), and shifts the one table that
# holds that figure where the view is optimistic by as much as the
# figures' printed resolution (0.01 ps, so 0.005 ps before rounding),
# or differs by more than the check's tolerance of 1 ps:
#
#   setup  rise_constraint / fall_constraint of the setup_rising group
#   hold   rise_constraint / fall_constraint of the hold_rising group
#   c2o_max  cell_rise / cell_fall of the clock's rising_edge group
#            without sdf_cond (the late times)
#   c2o_min  cell_rise / cell_fall of the clock's rising_edge group
#            with an sdf_cond (the early times, as the view's header says)
#
# A shift moves every entry of the table by the same amount, so the
# table's slopes (input slew, load) stay those of the written view. A
# parent applies its cell derates to delay tables, so a shift of t moves
# the parent's clock-to-output by about 1.05 t (late) or 0.95 t (early).
# The script therefore runs twice: a first pass shifts by the difference
# itself, the view of that pass is read again, and the final pass adds
# what each figure still lacks, divided by its table's own ratio of
# figure change to shift. Every shift is rounded to 0.01 ps away from
# the optimistic side.
#
# The report beside the views lists each corrected table with its shift
# and the cause that the figures show. A port with a figure on one side
# only, a table that is not found, or a figure line that cannot be read
# stops the script with exit code 1.

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

CLASS_CLOCKS = {"seq": "clk", "ex": "clk", "ld": "clk", "bus": "clk", "apb": "pclk"}
FIGURES = ("setup", "hold", "c2o_max", "c2o_min")
EDGES = ("rise", "fall")

# A view figure below the block's is optimistic for these, and above it
# for the earliest clock-to-output, which a parent's hold rests on.
OPTIMISTIC_WHEN_SMALLER = {"setup": True, "hold": True, "c2o_max": True, "c2o_min": False}

TOLERANCE_PS = 1.0       # the hand-off check's tolerance, unchanged
OPTIMISTIC_PS = 0.005    # half the printed resolution of figures and views
SAME_PS = 0.2            # figures taken as equal when naming a cause
RATIO_SHIFT_PS = 0.5     # shortest shift whose ratio is measured


class Fault(Exception):
    pass


def read_figures(path):
    """Lines of write_edge_figures: corner class port figure edge value [far end]."""
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 6 or words[1] not in CLASS_CLOCKS or words[3] not in FIGURES or words[4] not in EDGES:
            raise Fault(f"{path}:{number}: unreadable line '{line[:70]}'")
        corner, port_class, port, figure, edge, value = words[:6]
        key = (corner, port_class, port, figure, edge)
        if key in figures:
            raise Fault(f"{path}:{number}: {port} {figure} {edge} at {corner} given twice")
        try:
            figures[key] = None if value == "none" else float(value)
        except ValueError:
            raise Fault(f"{path}:{number}: unreadable value '{value}'")
    if not figures:
        raise Fault(f"{path}: no figures")
    return figures


def table_of(figure, edge):
    """Timing type, early group or not, and table name holding a figure."""
    if figure in ("setup", "hold"):
        return f"{figure}_rising", None, f"{edge}_constraint"
    return "rising_edge", figure == "c2o_min", f"cell_{edge}"


def rounded(shift, figure):
    """Shift rounded to 0.01 ps away from the optimistic side."""
    cents = shift * 100.0
    if OPTIMISTIC_WHEN_SMALLER[figure]:
        return math.ceil(cents - 1e-6) / 100.0
    return math.floor(cents + 1e-6) / 100.0


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
class View:
    """The written view as lines, with the place of every table of a pin's
    timing groups."""

    PIN = re.compile(r'^    pin\("([^"]+)"\)\s*\{')
    GROUP = re.compile(r'^      timing\(\)\s*\{')
    TABLE = re.compile(r'^        (\w+)\((\w+)\)\s*\{')
    ATTRIBUTE = re.compile(r'^        (related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;')

    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines(keepends=True)
        # (pin, related pin, timing type, early) -> list of {table: (first, last) line}
        self.groups = {}
        pin = None
        group = None
        table = None
        for index, line in enumerate(self.lines):
            match = self.PIN.match(line)
            if match:
                pin = match.group(1)
                group = None
                continue
            if pin is None:
                continue
            if self.GROUP.match(line):
                group = {"attributes": {}, "tables": {}}
                continue
            if group is None:
                continue
            match = self.ATTRIBUTE.match(line)
            if match and table is None:
                if group["tables"]:
                    raise Fault(f"{path}:{index + 1}: {match.group(1)} after a table in a group of {pin}")
                group["attributes"][match.group(1)] = match.group(2)
                continue
            match = self.TABLE.match(line)
            if match:
                table = [match.group(1), index, None]
                continue
            if table is not None and line.strip() == "}":
                table[2] = index
                group["tables"][table[0]] = (table[1], table[2])
                table = None
                continue
            if line.startswith("      }") and table is None:
                attributes = group["attributes"]
                if "timing_type" not in attributes:
                    raise Fault(f"{path}:{index + 1}: a timing group of {pin} without a type")
                # Clock tree groups of a clock pin have no related pin
                key = (pin, attributes.get("related_pin", ""), attributes["timing_type"], "sdf_cond" in attributes)
                self.groups.setdefault(key, []).append(group["tables"])
                group = None

    def shift(self, pin, clock, timing_type, early, table_name, shift):
        """Adds shift to every entry of the named table of each matching
        group; returns the number of tables changed."""
        keys = [key for key in self.groups
                if key[:3] == (pin, clock, timing_type) and (early is None or key[3] == early)]
        changed = 0
        for key in keys:
            for tables in self.groups[key]:
                if table_name not in tables:
                    continue
                first, last = tables[table_name]
                for index in range(first + 1, last):
                    self.lines[index] = re.sub(
                        r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?',
                        lambda match: number(float(match.group(0)) + shift),
                        self.lines[index])
                changed += 1
        if changed == 0:
            raise Fault(f"{self.path}: no {table_name} table in a {timing_type} group of {pin} related to {clock}"
                        f"{'' if early is None else (' with' if early else ' without') + ' sdf_cond'}")
        return changed

    def write(self, path):
        Path(path).write_text("".join(self.lines))


# ----------------------------------------------------------------------
# Corrections
# ----------------------------------------------------------------------
def cause(figure, difference, view, block, unbroken):
    """Cause that the figures show, for the report."""
    if abs(difference) < 0.015:
        return "printed rounding"
    if unbroken is not None and abs(view - unbroken) <= SAME_PS and abs(block - unbroken) > SAME_PS:
        return "adder CON->SN arc left out"
    if figure.startswith("c2o") and abs(difference) <= TOLERANCE_PS:
        return "read between load points"
    if OPTIMISTIC_WHEN_SMALLER[figure] == (difference > 0):
        return "view figure beyond every block path"
    return "view figure short of the block's"


def main():
    parser = argparse.ArgumentParser(description="Correct a written timing view from the block's own port figures.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--raw", required=True, help="the view as written")
    parser.add_argument("--view", required=True, help="per-edge figures of the written view, read as a parent reads it")
    parser.add_argument("--block", required=True, help="per-edge figures of the block")
    parser.add_argument("--block-no-con-sn", required=True,
                        help="per-edge figures of the block with the full adders' CON to SN arcs disabled")
    parser.add_argument("--first", help="the first pass's view, for the final pass")
    parser.add_argument("--first-view", help="per-edge figures of the first pass's view")
    parser.add_argument("--out", required=True, help="corrected view")
    parser.add_argument("--report", help="report of the corrected tables")
    arguments = parser.parse_args()
    final = arguments.first is not None
    if final != (arguments.first_view is not None):
        print("correct_views: --first and --first-view go together")
        return 1

    try:
        view = read_figures(arguments.view)
        block = read_figures(arguments.block)
        unbroken = read_figures(arguments.block_no_con_sn)
        first_view = read_figures(arguments.first_view) if final else None
        written = View(arguments.raw)
        first_shifts = {}
        if final:
            # The first pass's shift of each table, from the two views
            first = View(arguments.first)
            if len(first.lines) != len(written.lines):
                raise Fault(f"{arguments.first} and {arguments.raw} differ in length")

        corner = arguments.corner
        keys = sorted(key for key in set(block) | set(view) if key[0] == corner)
        if not keys:
            raise Fault(f"no figures at {corner}")
        for key in sorted(set(block) ^ set(view)):
            raise Fault(f"{key[2]} {key[3]} {key[4]} at {key[0]} only in the "
                        f"{'block' if key in block else 'view'}'s figures")

        corrections = []
        for key in keys:
            _, port_class, port, figure, edge = key
            block_value, view_value = block[key], view[key]
            if (block_value is None) != (view_value is None):
                raise Fault(f"{port} {figure} {edge} at {corner} has a path in the "
                            f"{'block' if view_value is None else 'view'} alone")
            if block_value is None:
                continue
            difference = view_value - block_value
            optimistic = -difference if OPTIMISTIC_WHEN_SMALLER[figure] else difference
            if optimistic < OPTIMISTIC_PS and abs(difference) <= TOLERANCE_PS:
                continue
            corrections.append([key, view_value, block_value, unbroken.get(key), difference])

        # Ratio of figure change to table shift, from the first pass
        ratios = {}
        if final:
            by_kind = {}
            for key, view_value, block_value, _, _ in corrections:
                shift = rounded(block_value - view_value, key[3])
                after = first_view.get(key)
                if after is None:
                    raise Fault(f"{key[2]} {key[3]} {key[4]}: no figure in the first pass's view")
                if abs(shift) >= RATIO_SHIFT_PS:
                    ratios[key] = (after - view_value) / shift
                    by_kind.setdefault(key[3], []).append(ratios[key])
                first_shifts[key] = shift
            kind_ratio = {kind: statistics.median(values) for kind, values in by_kind.items()}
            for key in first_shifts:
                if key not in ratios:
                    ratios[key] = kind_ratio.get(key[3], 1.0)
            for key, ratio in ratios.items():
                if not 0.5 <= ratio <= 1.5:
                    raise Fault(f"{key[2]} {key[3]} {key[4]}: the figure moved {ratio:.3f} times the shift")

        rows = []
        for key, view_value, block_value, unbroken_value, difference in corrections:
            _, port_class, port, figure, edge = key
            ratio = ratios.get(key, 1.0)
            if final:
                # The first shift and what its figure still lacks; for a
                # short shift the ratio is too coarse to measure, and the
                # remainder is a few hundredths at most.
                shift = first_shifts[key] + rounded((block_value - first_view[key]) / ratio, figure)
            else:
                shift = rounded(block_value - view_value, figure)
            timing_type, early, table_name = table_of(figure, edge)
            tables = written.shift(port, CLASS_CLOCKS[port_class], timing_type, early, table_name, shift)
            rows.append((port, figure, edge, f"{timing_type}{'' if early is None else (' early' if early else ' late')}",
                         table_name, f"{view_value:.2f}", f"{block_value:.2f}",
                         "none" if unbroken_value is None else f"{unbroken_value:.2f}",
                         f"{shift:+.2f}", f"{ratio:.3f}", str(tables),
                         cause(figure, difference, view_value, block_value, unbroken_value)))
        written.write(arguments.out)
    except (OSError, Fault) as error:
        print(f"correct_views: {error}")
        return 1

    header = ("Port", "Figure", "Edge", "Group", "Table", "View (ps)", "Block (ps)", "Block, no CON->SN",
              "Shift (ps)", "Ratio", "Tables", "Cause")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Corrections of the {arguments.corner} timing view ({'final' if final else 'first'} pass)",
             f"written view: {arguments.raw}",
             f"{len(rows)} tables corrected; a shift applies to every entry of its table",
             "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    report = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(report)
    print(f"correct_views: {arguments.corner} {'final' if final else 'first'} pass, {len(rows)} tables corrected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
