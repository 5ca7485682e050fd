#!/usr/bin/env python3
# ===========================================================================
# eqcheck_netlist.py   Netlist copy without given output ports
# ===========================================================================
"""Copy a netlist with some output ports turned into plain wires.

eqcheck compares outputs one to one, so the scan outputs, which the RTL
ties low, are taken off both the reference and this copy.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="huchen_vrf")
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    body_end = text.find("endmodule", header.end())

    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.ports:
        if name not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {name}")
    kept = [port for port in ports if port not in args.ports]
    new_header = ",\n    ".join(kept)

    body = text[header.end():body_end]
    for name in args.ports:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;"
        body, count = re.subn(pattern, r"\1wire\2" + name + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {name}")

    result = text[:header.start(1)] + new_header + text[header.end(1):header.end()] + body + text[body_end:]
    Path(args.output).write_text(result)
    print(f"{args.output}: {args.top} without {' '.join(args.ports)}")


if __name__ == "__main__":
    main()
