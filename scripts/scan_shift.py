#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py   Scan shift testbench from the chain description
# ===========================================================================
"""Write a shift-mode testbench for the stitched netlist.

Every chain is shifted with its own random pattern. Each scan_out bit is
compared with the bit that entered its chain length cycles earlier, and
at the end every scan flop's QN is compared with the bit it must hold,
so a chain that is broken, shorter, longer or in another order fails.
"""

import argparse
import random
import re
import sys
from pathlib import Path

CHAINS = 16
EXTRA_CYCLES = 48


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: expected chain, position, inversions, clock, instance")
        chain, position, inversions = (int(field) for field in fields[:3])
        chains.setdefault(chain, []).append((position, inversions, fields[3], fields[4]))
    for chain, flops in chains.items():
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            sys.exit(f"{path}: chain {chain} has gaps in its positions")
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        sys.exit(f"{path}: no flops on chains {missing}")
    return chains


# Cell models
# The kit's models carry Vt suffix _R. Each module is written once for every
# Vt the netlist uses, and the shared primitives once. Flop outputs get a
# 10 ps delay, so that flops behind a clock gate or buffer do not take the
# new value of a flop on the ungated clock in a zero-delay run.
def write_models(model_dir, netlist, out):
    text_netlist = Path(netlist).read_text()
    vts = sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL|SRAM)\b", text_netlist))) or ["L"]
    primitives = {}
    modules = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")) + [Path(model_dir) / "empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        sys.exit(f"{model_dir}: no cell models found")
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for vt in vts:
        for base, body in modules.items():
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body)
            body = re.sub(r"\bbuf\s*\((QN?),\s*(int_fwire_IQN?)\)", r"buf #0.01 (\1, \2)", body)
            lines.append(body)
    lines.append("`endcelldefine")
    out.write_text("\n".join(lines) + "\n")
    return vts


def escaped(name):
    return "\\" + name + " "


def read_inputs(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"{netlist}: no module {top}")
    return re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?(\w+)\s*;", match.group(1), re.M)


def write_testbench(chains, top, inputs, seed, out):
    rng = random.Random(seed)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    cycles = max(lengths) + EXTRA_CYCLES
    patterns = ["".join(rng.choice("01") for _ in range(cycles)) for _ in range(CHAINS)]
    total = sum(lengths)

    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  logic clk = 1'b0;",
        "  logic pclk = 1'b0;",
        "  logic [15:0] scan_in = '0;",
        "  wire  [15:0] scan_out;",
        "  int errors = 0;",
        "  int compared = 0;",
        "",
        f"  {top} dut (",
    ]
    # Functional inputs are held at 0, the resets released.
    fixed = {"clk": "clk", "pclk": "pclk", "rst_n": "1'b1", "presetn": "1'b1",
             "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in"}
    connections = ["    .%s(%s)" % (name, fixed.get(name, "'0")) for name in inputs]
    connections.append("    .scan_out(scan_out)")
    lines.append(",\n".join(connections) + ");")
    lines += [
        "",
        f"  localparam int CYCLES = {cycles};",
        "  int length [16] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "  logic [CYCLES-1:0] pattern [16];",
        "",
        "  task automatic check_flop(input int chain, input int position, input int inversions, input logic value);",
        "    logic expected;",
        "    expected = pattern[chain][CYCLES - 1 - position] ^ inversions[0];",
        "    compared++;",
        "    if (value !== expected) begin",
        "      errors++;",
        "      if (errors <= 20)",
        "        $display(\"scan shift: chain %0d position %0d holds %b, expected %b\", chain, position, value, expected);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for chain in range(CHAINS):
        # bit t of the vector is shifted in at edge t
        lines.append(f"    pattern[{chain}] = {cycles}'b{patterns[chain][::-1]};")
    lines += [
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      for (int c = 0; c < 16; c++)",
        "        scan_in[c] = pattern[c][t];",
        "      #4;",
        "      clk = 1'b1;",
        "      pclk = 1'b1;",
        "      #5;",
        "      clk = 1'b0;",
        "      pclk = 1'b0;",
        "      for (int c = 0; c < 16; c++) begin",
        "        if (t >= length[c] - 1) begin",
        "          compared++;",
        "          if (scan_out[c] !== (pattern[c][t - length[c] + 1] ^ length[c][0])) begin",
        "            errors++;",
        "            if (errors <= 20)",
        "              $display(\"scan shift: scan_out[%0d] is %b after edge %0d, expected %b\", c, scan_out[c], t,",
        "                       pattern[c][t - length[c] + 1] ^ length[c][0]);",
        "          end",
        "        end",
        "      end",
        "      #1;",
        "    end",
    ]
    for chain in range(CHAINS):
        for position, inversions, _clock, name in chains[chain]:
            lines.append(f"    check_flop({chain}, {position}, {inversions}, dut.{escaped(name)}.QN);")
    lines += [
        f"    $display(\"scan shift: 16 chains, {total} flops, lengths {' '.join(str(length) for length in lengths)}\");",
        "    $display(\"scan shift: %0d comparisons, %0d mismatches\", compared, errors);",
        "    if (errors != 0)",
        "      $error(\"scan shift: FAIL\");",
        "    else",
        "      $display(\"scan shift: PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    out.write_text("\n".join(lines) + "\n")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chain description written by the stitch")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--top", default="huchen_vrf")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the testbench, models and file list")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    vts = write_models(args.models, args.netlist, out / "cells.v")
    inputs = read_inputs(args.netlist, args.top)
    missing = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in"} - set(inputs)
    if missing:
        sys.exit(f"{args.netlist}: {args.top} lacks the inputs {sorted(missing)}")
    lengths = write_testbench(chains, args.top, inputs, args.seed, out / "scan_shift_tb.sv")
    files = [out / "cells.v"] + [Path(path) for path in args.macro_models]
    files += [Path(args.netlist), out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("\n".join(str(path.resolve()) for path in files) + "\n")
    print(f"scan_shift: {sum(lengths)} flops on 16 chains, cells for Vt {' '.join(vts)}, written to {out}")


if __name__ == "__main__":
    main()
