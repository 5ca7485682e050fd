#!/usr/bin/env python3
# ===========================================================================
# make_case.py   Small clock-tree DEFs for the port skew check
# ===========================================================================

import sys
from pathlib import Path

DBU = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
ROWS = 40
COLUMNS = 400
FLOPS = 16
DELAY_STAGES = 6

ROOT = "BUFx4_ASAP7_75t_L"
DELAY = "BUFx2_ASAP7_75t_L"
FLOP = "DFFHQNx1_ASAP7_75t_L"

# Track pitches, for the wire estimates
TRACKS = {"M1": 36, "M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64, "M8": 80, "M9": 80}


# Flops 0 to 7 take din and flops 8 to 15 drive dout, so every flop is a
# port register. In the skewed design flop 0 takes its clock through six
# more buffers, far behind the mean arrival.
def design(skewed):
    components = [("clk_root", ROOT)]
    nets = {"clk": [("PIN", "clk"), ("clk_root", "A")], "clk_trunk": [("clk_root", "Y")]}
    for leaf in range(4):
        components.append((f"clk_leaf{leaf}", ROOT))
        nets["clk_trunk"].append((f"clk_leaf{leaf}", "A"))
        nets[f"clk_branch{leaf}"] = [(f"clk_leaf{leaf}", "Y")]

    for flop in range(FLOPS):
        name = f"flop{flop}"
        components.append((name, FLOP))
        clock_net = f"clk_branch{flop // 4}"
        if skewed and flop == 0:
            for stage in range(DELAY_STAGES):
                delay = f"clk_delay{stage}"
                components.append((delay, DELAY))
                nets[clock_net].append((delay, "A"))
                clock_net = f"clk_late{stage}"
                nets[clock_net] = [(delay, "Y")]
        nets[clock_net].append((name, "CLK"))

    for bit in range(FLOPS // 2):
        nets[f"din[{bit}]"] = [("PIN", f"din[{bit}]"), (f"flop{bit}", "D")]
        nets[f"stage{bit}"] = [(f"flop{bit}", "QN"), (f"flop{bit + 8}", "D")]
        nets[f"dout[{bit}]"] = [(f"flop{bit + 8}", "QN"), ("PIN", f"dout[{bit}]")]
    return components, nets


def write_def(path, skewed):
    components, nets = design(skewed)
    width = COLUMNS * SITE_WIDTH + 4320
    height = ROWS * ROW_HEIGHT + 4320
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN skew_case ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2160 {2160 + row * ROW_HEIGHT} {orient} "
                     f"DO {COLUMNS} BY 1 STEP {SITE_WIDTH} 0 ;")

    for layer, pitch in TRACKS.items():
        lines.append(f"TRACKS X {pitch // 2} DO {width // pitch} STEP {pitch} LAYER {layer} ;")
        lines.append(f"TRACKS Y {pitch // 2} DO {height // pitch} STEP {pitch} LAYER {layer} ;")

    # Cells stand in a loose grid, ten to a row, every fourth row
    lines.append(f"COMPONENTS {len(components)} ;")
    for index, (name, master) in enumerate(components):
        x = 2160 + (index % 10) * 40 * SITE_WIDTH
        row = 4 * (index // 10)
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"    - {name} {master} + PLACED ( {x} {2160 + row * ROW_HEIGHT} ) {orient} ;")
    lines.append("END COMPONENTS")

    pins = ["clk"] + [f"din[{bit}]" for bit in range(8)] + [f"dout[{bit}]" for bit in range(8)]
    lines.append(f"PINS {len(pins)} ;")
    for index, pin in enumerate(pins):
        direction = "OUTPUT" if pin.startswith("dout") else "INPUT"
        x = 0 if direction == "INPUT" else width
        y = 2160 + index * 4 * ROW_HEIGHT
        lines.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets.items():
        joined = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
        lines.append(f"    - {net} {joined} + USE {'CLOCK' if net.startswith('clk') else 'SIGNAL'} ;")
    lines += ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_case.py OUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write_def(out / "balanced.def", skewed=False)
    write_def(out / "skewed.def", skewed=True)
    print(f"make_case: {out}/balanced.def and skewed.def")


if __name__ == "__main__":
    main()
