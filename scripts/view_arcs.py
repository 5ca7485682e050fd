#!/usr/bin/env python3
# ===========================================================================
# view_arcs.py   A timing view's arcs of some pins, read at the hand-off
#                check's point
# ===========================================================================
# For each named pin of a Liberty view, every timing group related to a
# clock: its type, whether it holds the early times (sdf_cond), and each
# table read at zero slews and at the constraints' 10 fF output load,
# the point at which a parent without driving cells reads it. The
# parent's cell derates (0.95 early, 1.05 late) come on top of delay
# tables. Exit code 1 for a pin or table that is not found.

import argparse
import re
import sys
from pathlib import Path

LOAD_FF = 10.0


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            span = points[index + 1] - points[index]
            return values[index] + (values[index + 1] - values[index]) * (x - points[index]) / span
    raise ValueError("no points")


def main():
    parser = argparse.ArgumentParser(description="Print a timing view's clock arcs of some pins.")
    parser.add_argument("view")
    parser.add_argument("pins", nargs="+")
    arguments = parser.parse_args()
    text = Path(arguments.view).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\n  \}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indexes = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r'(index_\d)\("([^"]*)"\)', body)}
        templates[name] = (variables, indexes)
    status = 0
    for pin in arguments.pins:
        match = re.search(r'\n    pin\("' + re.escape(pin) + r'"\) \{(.*?)\n    \}', text, re.S)
        if not match:
            print(f"view_arcs: no pin {pin}")
            status = 1
            continue
        for group in re.findall(r"timing\(\) \{(.*?)\n      \}", match.group(1), re.S):
            related = re.search(r'related_pin : "([^"]+)"', group)
            if not related or related.group(1) not in ("clk", "pclk"):
                continue
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            early = ("early" if "sdf_cond" in group else "late") if kind in ("rising_edge", "combinational") else ""
            readings = []
            for table, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", group, re.S):
                if template not in templates:
                    print(f"view_arcs: no template {template}")
                    return 1
                variables, indexes = templates[template]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                         "input_net_transition": 0.0, "total_output_net_capacitance": LOAD_FF}
                if len(variables) == 1:
                    value = interpolate(indexes["index_1"], rows[0], point[variables[0]])
                else:
                    column = [interpolate(indexes["index_2"], row, point[variables[1]]) for row in rows]
                    value = interpolate(indexes["index_1"], column, point[variables[0]])
                readings.append(f"{table} {value:.2f}")
            print(f"{pin:18} {related.group(1):5} {kind:13} {early:5} " + ", ".join(readings))
    return status


if __name__ == "__main__":
    sys.exit(main())
