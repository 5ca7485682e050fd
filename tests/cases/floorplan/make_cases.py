#!/usr/bin/env python3
# ===========================================================================
# make_cases.py   Small placed layouts for the floorplan check
# ===========================================================================
"""Write a small layout that meets the floorplan and scan targets, and bad copies.

The layout has the block's outline, SRAM row, bus channel blockage, one pin
of each interface and two scan flops on each of the 16 chains. Its own
settings file gives the utilization that this nearly empty core has.

  bad_orientation.def  bank 5 mirrored
  bad_pin_edge.def     ex_rd0_valid on the north edge
  bad_chain_clock.def  a flop of chain 15 on clk
  bad_scan_enable.def  chain 0's scan enable behind one inverter, where
                       good.def has a pair
"""

from pathlib import Path

HERE = Path(__file__).resolve().parent
DBU = 1000
SITE_W = 0.054
ROW_H = 0.27
MARGIN = 2.16
CORE_W = 3888 * SITE_W
CORE_H = 648 * ROW_H
SRAM_W = 16.72
SRAM_H = 84.0
HALO_X = 1.0
HALO_Y = 1.08
MACRO_Y = 45.36
CHANNEL = 10.0
BUS = 16.0


def units(value):
    return int(round(value * DBU))


def layout(bad=None):
    core = (MARGIN, MARGIN, MARGIN + CORE_W, MARGIN + CORE_H)
    die = (0.0, 0.0, core[2] + MARGIN, core[3] + MARGIN)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN huchen_vrf ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( {units(die[0])} {units(die[1])} ) ( {units(die[2])} {units(die[3])} ) ;"]

    # Rows leave out the macro band and its halo.
    row = 0
    sites = round(CORE_W / SITE_W)
    for index in range(648):
        y = core[1] + index * ROW_H
        if y + ROW_H > MACRO_Y - HALO_Y + 1e-6 and y < MACRO_Y + SRAM_H + HALO_Y - 1e-6:
            continue
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {units(core[0])} {units(y)} {orient} DO {sites} BY 1 STEP {units(SITE_W)} 0 ;")
        row += 1

    # Components
    components = []
    x = core[0]
    spaces = [CHANNEL, 0, CHANNEL, BUS, CHANNEL, 0, CHANNEL, 0]
    bank_x = []
    for bank in range(8):
        orient = "FN" if bank % 2 == 0 else "N"
        if bad == "orientation" and bank == 5:
            orient = "FN"
        components.append(f"- u_sram{bank}.u_ram fakeram_256x128 + FIXED ( {units(x)} {units(MACRO_Y)} ) {orient} ;")
        bank_x.append(x)
        x = round((x + SRAM_W + spaces[bank]) / SITE_W) * SITE_W

    flops = {}
    nets = {}
    chain_lines = ["# chain position inversions clock instance"]
    for chain in range(16):
        clock = "pclk" if chain == 15 else "clk"
        for position in range(2):
            name = f"u_unit{chain}.data_q[{position}]"
            fx = core[0] + 4.0 + 12.0 * chain + 2.0 * position
            fy = core[1] + 2 * ROW_H
            components.append(f"- {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} SDFHx1_ASAP7_75t_L "
                              f"+ PLACED ( {units(fx)} {units(fy)} ) N ;")
            flops[(chain, position)] = name
            chain_lines.append(f"{chain} {position} {position + 1} {clock} {name}")
        components.append(f"- scan_out_buf_{chain} BUFx2_ASAP7_75t_L + PLACED ( {units(core[0] + 8.0 + 12.0 * chain)} "
                          f"{units(core[1] + 4 * ROW_H)} ) N ;")
    components.append(f"- scan_en_buf_0_0 BUFx4f_ASAP7_75t_L + PLACED ( {units(core[0] + 100.0)} {units(core[1] + 6 * ROW_H)} ) N ;")
    components.append(f"- scan_en_inv_0 INVx1_ASAP7_75t_L + PLACED ( {units(core[0] + 104.0)} {units(core[1] + 6 * ROW_H)} ) N ;")
    if bad != "scan_enable":
        components.append(f"- scan_en_inv_1 INVx1_ASAP7_75t_L + PLACED ( {units(core[0] + 106.0)} {units(core[1] + 6 * ROW_H)} ) N ;")
    components.append(f"- u_apb_reset.stage1 DFFASRHQNx1_ASAP7_75t_L + PLACED ( {units(core[0] + 2.0)} {units(core[1] + 8 * ROW_H)} ) N ;")

    def connect(net, *pins):
        nets.setdefault(net, []).extend(pins)

    escaped = {key: value.replace("[", "\\[").replace("]", "\\]") for key, value in flops.items()}
    for chain in range(16):
        first, second = escaped[(chain, 0)], escaped[(chain, 1)]
        clock = "pclk" if chain == 15 else "clk"
        if bad == "chain_clock" and chain == 15:
            connect("clk", (first, "CLK"))
            connect("pclk", (second, "CLK"))
        else:
            connect(clock, (first, "CLK"), (second, "CLK"))
        connect(f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (first, "SI"))
        connect(f"chain_{chain}_0", (first, "QN"), (second, "SI"))
        connect(f"chain_{chain}_1", (second, "QN"), (f"scan_out_buf_{chain}", "A"))
        connect(f"scan_out[{chain}]", (f"scan_out_buf_{chain}", "Y"), ("PIN", f"scan_out[{chain}]"))
        connect("scan_en_0_0" if chain else "scan_en_1_0", (first, "SE"), (second, "SE"))
    connect("scan_en", ("PIN", "scan_en"), ("scan_en_buf_0_0", "A"))
    connect("scan_en_0_0", ("scan_en_buf_0_0", "Y"), ("scan_en_inv_0", "A"))
    if bad == "scan_enable":
        connect("scan_en_1_0", ("scan_en_inv_0", "Y"))
    else:
        connect("scan_en_inv_0", ("scan_en_inv_0", "Y"), ("scan_en_inv_1", "A"))
        connect("scan_en_1_0", ("scan_en_inv_1", "Y"))
    connect("clk", ("PIN", "clk"))
    connect("pclk", ("PIN", "pclk"), ("u_apb_reset.stage1", "CLK"))

    lines.append(f"COMPONENTS {len(components)} ;")
    lines += ["    " + line for line in components]
    lines.append("END COMPONENTS")

    # Pins
    west = ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "seq_rd0_valid", "apb_psel"]
    west += [f"scan_in[{chain}]" for chain in range(16)] + [f"scan_out[{chain}]" for chain in range(16)]
    pins = []
    for index, name in enumerate(west):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pins.append((name, direction, "M4", die[0] + 0.042, core[1] + 1.0 + 0.5 * index))
    if bad == "pin_edge":
        pins.append(("ex_rd0_valid", "OUTPUT", "M5", core[2] - 5.0, die[3] - 0.042))
    else:
        pins.append(("ex_rd0_valid", "OUTPUT", "M4", die[2] - 0.042, core[1] + 10.0))
    pins.append(("ld_wr_valid", "INPUT", "M5", core[2] - 10.0, die[3] - 0.042))
    for bit in range(2):
        bus_x = bank_x[3] + SRAM_W + 4.0 + 0.144 * bit
        pins.append((f"bus_in[{bit}]", "INPUT", "M5", bus_x, die[3] - 0.042))
        pins.append((f"bus_out[{bit}]", "OUTPUT", "M5", bus_x, die[1] + 0.042))
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, px, py in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -42 -12 ) ( 42 12 ) + PLACED ( {units(px)} {units(py)} ) N ;")
    lines.append("END PINS")

    channel = (bank_x[3] + SRAM_W, MACRO_Y - HALO_Y, bank_x[4], MACRO_Y + SRAM_H + HALO_Y)
    lines.append("BLOCKAGES 1 ;")
    lines.append(f"    - PLACEMENT RECT ( {units(channel[0])} {units(channel[1])} ) ( {units(channel[2])} {units(channel[3])} ) ;")
    lines.append("END BLOCKAGES")

    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets.items():
        text = " ".join(f"( {component} {pin} )" for component, pin in connections)
        lines.append(f"    - {net} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n", "\n".join(chain_lines) + "\n"


def main():
    good, chains = layout()
    (HERE / "good.def").write_text(good)
    (HERE / "scan_chains.txt").write_text(chains)
    for case in ("orientation", "pin_edge", "chain_clock", "scan_enable"):
        (HERE / f"bad_{case}.def").write_text(layout(case)[0])

    macro_area = 8 * SRAM_W * SRAM_H
    cell_area = 32 * 1.35 * ROW_H + 16 * 0.324 * ROW_H + 0.432 * ROW_H + 2 * 0.162 * ROW_H + 1.08 * ROW_H
    utilization = (macro_area + cell_area) / (CORE_W * CORE_H)
    (HERE / "settings.tcl").write_text(
        "# ======================================================================\n"
        "# settings.tcl   Floorplan settings of the small check layouts\n"
        "# ======================================================================\n\n"
        f"set core_utilization {utilization:.3f}\n"
        "set core_aspect      1.2\n"
        f"set bus_channel      {BUS}\n"
        "set east_strip_min   14.0\n"
        f"set macro_halo_x     {HALO_X}\n"
        f"set macro_halo_y     {HALO_Y}\n"
        "set signal_layers    M2-M7\n"
        "set clock_layers     M4-M7\n"
        "set pin_layers_h     {M4 M6}\n"
        "set pin_layers_v     {M5 M7}\n")


if __name__ == "__main__":
    main()
