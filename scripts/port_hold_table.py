#!/usr/bin/env python3
# ===========================================================================
# port_hold_table.py   Hold of the class input ports through the route
#                      stage's repairs, beside sign-off's
# ===========================================================================
#
# Reads the route stage's port hold files (flow/port_hold.tcl:
# route_port_hold_pre1, post1, pre2, post2 and routed) and, if given, a
# sign-off run's timing table of the same layout at FF in the func mode
# (timing/func/FF/sta.tsv), whose 'slack min hold' and 'slack min
# output hold' rows give each endpoint's hold slack. Each port is held to the endpoint of its worst
# hold path on the route stage's extraction. It prints
#
#   * per kind of port (seq_, ex_, ld_wr_data, bus_in): how many ports
#     the first route-stage repair padded, how many of those already met
#     the margin, and the slack before, after, on the extraction and in
#     sign-off (min, median, max);
#   * a sample of padded ports of each kind, side by side through the
#     stages;
#   * the histogram of the hold slack of the padded ports (by any stage)
#     on the route stage's extraction and in sign-off.
#
# A missing or unreadable file, or a port missing from a stage, stops it
# with exit code 1.

import argparse
import statistics
import sys
from pathlib import Path

STAGES = ("pre1", "post1", "pre2", "post2", "routed")
KINDS = ("seq_", "ex_", "ld_wr_data", "bus_in")


def kind_of(port):
    for kind in KINDS:
        if port.startswith(kind):
            return kind
    return None


def read_stage(path, tag):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7 or words[0] != tag:
            raise ValueError(f"{path}:{number}: unreadable line '{line[:60]}'")
        rows[words[1]] = {"slack": float(words[2]), "pads": int(words[3]), "start": float(words[4]),
                          "capture": float(words[5]), "end": words[6]}
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def read_signoff(path):
    """Hold slack (ps) of each endpoint."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        if not (line.startswith("slack\tmin\thold\t") or line.startswith("slack\tmin\toutput hold\t")):
            continue
        words = line.split("\t")
        if len(words) < 6:
            raise ValueError(f"{path}: unreadable slack row '{line[:60]}'")
        value, end = float(words[4]) * 1000.0, words[5]
        if end not in slacks or value < slacks[end]:
            slacks[end] = value
    if not slacks:
        raise ValueError(f"{path}: no hold slack rows")
    return slacks


def spread(values):
    if not values:
        return "--"
    return f"{min(values):6.1f} {statistics.median(values):6.1f} {max(values):6.1f}"


def main():
    parser = argparse.ArgumentParser(description="Hold of the class input ports through the route stage.")
    parser.add_argument("--reports", required=True, help="folder of route_port_hold_*.txt")
    parser.add_argument("--signoff", help="sign-off timing table at FF, func mode (sta.tsv)")
    parser.add_argument("--margin", type=float, default=5.0, help="the route stage's hold margin (ps)")
    parser.add_argument("--sample", type=int, default=20, help="padded ports shown of each kind")
    parser.add_argument("--step", type=float, help="one step of the smallest hold cell (ps), in place of the "
                                                   "median that the routed report gives")
    parser.add_argument("--ends", help="every end that a hold cell pads (flow/padded_ends.tcl); with --signoff, "
                                       "the ends more than one step of the smallest hold cell over the margin")
    arguments = parser.parse_args()

    try:
        stages = {tag: read_stage(Path(arguments.reports) / f"route_port_hold_{tag}.txt", tag) for tag in STAGES}
        ends = read_signoff(arguments.signoff) if arguments.signoff else {}
        ports = sorted(stages["pre1"])
        for tag in STAGES:
            missing = set(ports) ^ set(stages[tag])
            if missing:
                raise ValueError(f"stage {tag} differs from pre1 in {len(missing)} ports, such as {sorted(missing)[0]}")
        signoff = {}
        if ends:
            missing = [port for port in ports if stages["routed"][port]["end"] not in ends]
            if missing:
                raise ValueError(f"sign-off has no hold slack at the endpoints of {len(missing)} ports, "
                                 f"such as {missing[0]}")
            signoff = {port: ends[stages["routed"][port]["end"]] for port in ports}
        step = None
        for line in Path(arguments.reports, "route_port_hold_routed.txt").read_text().splitlines():
            if line.startswith("# smallest hold cell") and "median delay" in line:
                step = float(line.split("median delay")[1].split()[0])
        if arguments.step is not None:
            step = arguments.step
        if step is None:
            raise ValueError("route_port_hold_routed.txt gives no step of the smallest hold cell")
        padded_ends = []
        if arguments.ends:
            if not ends:
                raise ValueError("--ends needs --signoff")
            for number, line in enumerate(Path(arguments.ends).read_text().splitlines(), 1):
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if len(words) != 4:
                    raise ValueError(f"{arguments.ends}:{number}: unreadable line '{line[:60]}'")
                if words[0] not in ends:
                    raise ValueError(f"sign-off has no hold slack at {words[0]}")
                padded_ends.append((words[0], float(words[1]), words[2], words[3], ends[words[0]]))
            if not padded_ends:
                raise ValueError(f"{arguments.ends}: no ends")
    except (OSError, ValueError) as error:
        print(f"port_hold_table: FAIL, {error}")
        return 1

    margin = arguments.margin
    print(f"Route-stage hold repairs at the class input ports (FF, margin {margin:g} ps); slack min median max in ps")
    print(f"{'kind':11} {'ports':>5} {'padded':>6} {'met':>4}  {'before 1st':>20}  {'after 2nd':>20}  "
          f"{'extraction':>20}  {'sign-off':>20}")
    padded_any = []
    for kind in KINDS:
        members = [port for port in ports if kind_of(port) == kind]
        padded = [port for port in members if stages["post1"][port]["pads"] > stages["pre1"][port]["pads"]]
        met = [port for port in padded if stages["pre1"][port]["slack"] >= margin]
        print(f"{kind:11} {len(members):5d} {len(padded):6d} {len(met):4d}  "
              f"{spread([stages['pre1'][p]['slack'] for p in padded]):>20}  "
              f"{spread([stages['post2'][p]['slack'] for p in padded]):>20}  "
              f"{spread([stages['routed'][p]['slack'] for p in padded]):>20}  "
              f"{spread([signoff[p] for p in padded] if signoff else []):>20}")
        padded_any += [port for port in members if stages["routed"][port]["pads"] > 0]

    print()
    print("Sample of padded ports (slack ps / hold cells on the worst path; start and capture clock at the first repair)")
    print(f"{'port':18} {'pre1':>11} {'post1':>11} {'post2':>11} {'routed':>11} {'sign-off':>8}  "
          f"{'start':>7} {'capture':>7}")
    for kind in KINDS:
        members = [port for port in ports if kind_of(port) == kind and stages["routed"][port]["pads"] > 0]
        stride = max(1, len(members) // arguments.sample)
        for port in members[::stride][:arguments.sample]:
            cells = [f"{stages[tag][port]['slack']:6.1f}/{stages[tag][port]['pads']:<3d}" for tag in
                     ("pre1", "post1", "post2", "routed")]
            print(f"{port:18} {' '.join(f'{cell:>11}' for cell in cells)} "
                  f"{signoff[port] if signoff else float('nan'):8.1f}  {stages['pre1'][port]['start']:7.1f} "
                  f"{stages['pre1'][port]['capture']:7.1f}")

    print()
    print(f"Histogram of the {len(padded_any)} padded ports' hold slack (ps)")
    edges = list(range(0, 65, 5))
    for label, values in (("extraction", [stages["routed"][p]["slack"] for p in padded_any]),
                          ("sign-off", [signoff[p] for p in padded_any] if signoff else [])):
        if not values:
            continue
        counts = [sum(1 for value in values if low <= value < low + 5) for low in edges]
        below, above = sum(1 for value in values if value < 0), sum(1 for value in values if value >= edges[-1] + 5)
        print(f"{label:10} " + " ".join(f"{low:>2}-{low + 5:<2}:{count:<4d}" for low, count in zip(edges, counts) if count)
              + (f" under 0: {below}" if below else "") + (f" from {edges[-1] + 5}: {above}" if above else ""))

    if padded_ends:
        bound = margin + step
        over = sorted((end for end in padded_ends if end[4] > bound), key=lambda end: -end[4])
        print()
        print(f"Padded ends: {len(padded_ends)}; one step of the smallest hold cell at FF is {step:.1f} ps, so an end "
              f"more than {bound:.1f} ps in sign-off is more than a step over the margin")
        classes = sorted({end[2] for end in padded_ends})
        for name in classes:
            members = [end for end in padded_ends if end[2] == name]
            print(f"  {name:9} {len(members):5d} padded ends, {sum(1 for end in members if end[4] > bound):4d} over "
                  f"a step; sign-off {spread([end[4] for end in members])}")
        print(f"{'endpoint':45} {'class':9} {'route':>6} {'sign-off':>8}  start point")
        for end, slack, name, start, signed in over:
            print(f"{end:45} {name:9} {slack:6.1f} {signed:8.1f}  {start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
