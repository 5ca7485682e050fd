#!/usr/bin/env python3
# ===========================================================================
# check_handoff_timing.py   Liberty view against the block's own port timing
# ===========================================================================

import argparse
import sys
from pathlib import Path

CLASSES = ("seq", "ex", "ld", "bus", "apb")
FIGURES = ("setup", "hold", "c2o_max", "c2o_min")

# A model figure below the block's hides a failure at the parent, except
# for the earliest clock-to-output, which the parent's hold rests on.
OPTIMISTIC_WHEN_SMALLER = {"setup": True, "hold": True, "c2o_max": True, "c2o_min": False}

# The base views' clock-to-output figures differ by up to 0.85 ps, since
# the delay tables are interpolated at the 10 fF port load between their
# 5.76 and 11.52 fF points, and the setup and hold figures, read at a
# table corner, by 0.01 ps. A path that the view leaves out or misjudges
# showed as 1 to 156 ps.
TOLERANCE_PS = 1.0


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 5 or words[1] not in CLASSES or words[3] not in FIGURES:
            raise ValueError(f"{path}:{number}: unreadable line '{line[:60]}'")
        corner, port_class, port, figure, value = words[:5]
        key = (corner, port_class, figure, port)
        if key in figures:
            raise ValueError(f"{path}:{number}: {port} {figure} at {corner} given twice")
        figures[key] = None if value == "none" else float(value)
    return figures


def worst(rows, figure):
    pick = min if figure == "c2o_min" else max
    return pick(rows, key=lambda row: row[1])


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty view's port figures with the block's own.")
    parser.add_argument("--model", required=True, help="figures of the Liberty view")
    parser.add_argument("--block", required=True, action="append", help="figures of the block, one file a corner")
    parser.add_argument("--corners", required=True, help="corners that both must hold, such as 'SS TT FF'")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest difference in ps")
    parser.add_argument("--table", help="file for the table of differences")
    arguments = parser.parse_args()

    try:
        model = read_figures(arguments.model)
        block = {}
        for path in arguments.block:
            block.update(read_figures(path))
    except (OSError, ValueError) as error:
        print(f"FAIL  timing  {error}")
        print("handoff_timing: FAIL")
        return 1

    corners = arguments.corners.split()
    faults = []
    for key in sorted(set(model) ^ set(block)):
        side = "Liberty view" if key in model else "block"
        faults.append(f"{key[3]} {key[2]} at {key[0]} only in the {side}'s figures")

    # Rows of the table, one for each corner, class and figure
    rows = []
    for corner in corners:
        for port_class in CLASSES:
            for figure in FIGURES:
                pairs = [(key[3], model[key], block[key]) for key in model
                         if key[:3] == (corner, port_class, figure) and key in block]
                if not pairs:
                    faults.append(f"no {port_class} {figure} figures at {corner}")
                    continue
                timed = []
                for port, model_value, block_value in pairs:
                    if (model_value is None) != (block_value is None):
                        side = "Liberty view" if block_value is None else "block"
                        faults.append(f"{port} {figure} at {corner} has a path in the {side} alone")
                    elif model_value is not None:
                        timed.append((port, model_value, block_value, model_value - block_value))
                if not timed:
                    faults.append(f"no timed {port_class} {figure} at {corner}")
                    continue
                for port, model_value, block_value, difference in timed:
                    if abs(difference) > arguments.tolerance:
                        optimistic = (difference < 0) == OPTIMISTIC_WHEN_SMALLER[figure]
                        faults.append(f"{port} {figure} at {corner}: Liberty {model_value:.2f} ps, block "
                                      f"{block_value:.2f} ps, {difference:+.2f} ps"
                                      f"{' (optimistic)' if optimistic else ''}")
                port, model_value, block_value, difference = worst(timed, figure)
                largest = max(timed, key=lambda row: abs(row[3]))
                rows.append((port_class, corner, figure, port, f"{model_value:.2f}", f"{block_value:.2f}",
                             f"{difference:+.2f}", f"{largest[3]:+.2f}", largest[0], str(len(timed))))

    # Table in the documents' form
    header = ("Class", "Corner", "Figure", "Worst port", "Liberty (ps)", "Block (ps)", "Difference",
              "Largest in class", "At port", "Ports")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    table = "\n".join(lines)
    print(table)
    if arguments.table:
        Path(arguments.table).write_text(table + "\n")

    timed_count = sum(int(row[-1]) for row in rows)
    if faults:
        for fault in faults:
            print(f"FAIL  timing  {fault}")
        print(f"handoff_timing: FAIL, {len(faults)} faults among {timed_count} timed figures "
              f"(tolerance {arguments.tolerance} ps)")
        return 1
    print(f"PASS  timing  {timed_count} figures at {', '.join(corners)} within {arguments.tolerance} ps")
    print("handoff_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
