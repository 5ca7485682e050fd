#!/usr/bin/env python3
# ===========================================================================
# make_case.py   ECO netlist with one inverter turned into a buffer
# ===========================================================================

import re
import sys
from pathlib import Path


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    text, count = re.subn(r"^(\s*)INVx1_ASAP7_75t_L(\s)", r"\1BUFx2_ASAP7_75t_L\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no INVx1_ASAP7_75t_L instance")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"{target}: one INVx1_ASAP7_75t_L of {source} is a BUFx2_ASAP7_75t_L")


if __name__ == "__main__":
    main()
