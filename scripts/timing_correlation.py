#!/usr/bin/env python3
# ===========================================================================
# timing_correlation.py   Route-stage timing against sign-off's
# ===========================================================================
"""Print the route stage's worst setup, hold and transition beside the
sign-off run's, for each mode and corner.

The sign-off figure is the least slack over its setup, output setup and
recovery items (hold, output hold and removal for hold), since the
route stage's report takes every path group at once.
"""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
ROW = re.compile(r"^(\w+)\s+(\w+)\s+(setup|hold|transition)\s+([-0-9.]+) ps(?:,.*?)?\s*\((.*)\)\s*$")
ITEM = re.compile(r"^([-0-9.]+) ns .*?, (.*)$")
SLEW = re.compile(r"^\d+ pins over; worst (\S+) ([-0-9.]+) ns")


def flow_rows(paths):
    rows = {}
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if not line.strip():
                continue
            match = ROW.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
            mode, corner, kind, value, where = match.groups()
            if corner not in CORNERS:
                sys.exit(f"{path}:{number}: unknown corner {corner}")
            rows[(mode, CORNERS[corner], kind)] = (float(value), where)
    return rows


def signoff_rows(path):
    report = json.loads(Path(path).read_text())
    items = {}
    for check in ("slack", "electrical"):
        if check not in report.get("checks", {}):
            sys.exit(f"{path}: no {check} check in the report")
        for item in report["checks"][check]["items"]:
            items[item["name"]] = item["text"]
    return items


def signoff_figure(items, mode, corner, kind):
    if kind == "transition":
        text = items.get(f"slew/{mode}/{corner}")
        match = SLEW.match(text or "")
        if not match:
            sys.exit(f"sign-off: no slew item for {mode}/{corner}")
        return float(match.group(2)) * 1000, match.group(1)
    names = {"setup": ("setup", "output_setup", "recovery"),
             "hold": ("hold", "output_hold", "removal")}[kind]
    best = None
    for name in names:
        text = items.get(f"{name}/{mode}/{corner}")
        if text is None:
            continue
        match = ITEM.match(text)
        if not match:
            sys.exit(f"sign-off: unparsed item {name}/{mode}/{corner}: {text}")
        value = float(match.group(1)) * 1000
        if best is None or value < best[0]:
            best = (value, match.group(2))
    if best is None:
        sys.exit(f"sign-off: no {kind} item for {mode}/{corner}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", nargs="+", required=True, help="route_timing_MODE.rpt files")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    args = parser.parse_args()

    flow = flow_rows(args.flow)
    items = signoff_rows(args.signoff)
    if not flow:
        sys.exit("no route-stage rows")
    print(f"{'mode':6} {'corner':6} {'figure':11} {'flow ps':>9} {'sign-off ps':>12} {'diff ps':>8}  endpoints")
    for (mode, corner, kind), (value, where) in sorted(flow.items()):
        other, other_where = signoff_figure(items, mode, corner, kind)
        pin = where.split()[-1]
        same = "same" if pin.split("/")[0] in other_where else f"flow {where}; sign-off {other_where}"
        print(f"{mode:6} {corner:6} {kind:11} {value:9.1f} {other:12.1f} {value - other:8.1f}  {same}")


if __name__ == "__main__":
    main()
