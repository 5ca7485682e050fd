#!/usr/bin/env python3
# ===========================================================================
# scan_broken_chain.py   Stitched netlist with one scan flop bypassed
# ===========================================================================
"""Copy a stitched netlist with one flop left out of its chain.

The SI pin of the flop at POSITION is moved onto the net that feeds the
flop before it, so that flop drops out and the chain is one flop short.
The shift simulation must fail on the result.
"""

import argparse
import re
import sys
from pathlib import Path


def instance_block(text, name):
    pattern = r"\\" + re.escape(name) + r"\s+\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=10)
    args = parser.parse_args()

    names = {}
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, _inversions, _clock, name = line.split(None, 4)
        names[(int(chain), int(position))] = name
    if args.position < 1 or (args.chain, args.position) not in names:
        sys.exit(f"chain {args.chain} has no flop at position {args.position} after its first")

    text = Path(args.netlist).read_text()
    before = instance_block(text, names[(args.chain, args.position - 1)])
    feed = re.search(r"\.SI\(([^()]*)\)", before.group(1)).group(1)
    target = instance_block(text, names[(args.chain, args.position)])
    body = re.sub(r"\.SI\([^()]*\)", f".SI({feed})", target.group(1), count=1)
    text = text[:target.start(1)] + body + text[target.end(1):]
    Path(args.output).write_text(text)
    print(f"chain {args.chain}: {names[(args.chain, args.position - 1)]} bypassed, SI of the next flop on {feed}")


if __name__ == "__main__":
    main()
