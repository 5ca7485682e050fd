#!/usr/bin/env python3
# ===========================================================================
# make_case.py   RTL copy with an unreset write-buffer count
# ===========================================================================

import sys
from pathlib import Path

# Without its reset the count stays unknown, and so does ex_wr_ready.
RESET_LINE = "      count         <= 2'd0;\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py RTL_DIR OUT_DIR")
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob("*.sv")):
        text = path.read_text()
        if path.name == "vrf_write_buffer.sv":
            if text.count(RESET_LINE) != 1:
                sys.exit(f"{path}: the reset of count was not found once")
            text = text.replace(RESET_LINE, "")
        (out / path.name).write_text(text)
    print(f"make_case: {out}/vrf_write_buffer.sv has no reset of count")


if __name__ == "__main__":
    main()
