#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py   Placed design against floorplan and scan targets
# ===========================================================================
"""Hold a placed DEF and the layout settings to the floorplan and scan targets.

Utilization, aspect ratio, the SRAM row, keep-outs, pin edges, scan chains
and routing layers are checked. Every failed item is printed, and the exit
status is 1 if any fails.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# Utilization is counted from cells, taps and macros over the core. The
# outline is sized from the netlist before the scan swap, and SDFHx1 is
# 0.073 um2 larger than DFFHQNx1, about 1.7 points at 8,560 flops. Rows
# and sites round the core by well under 0.5 points.
UTILIZATION_TOLERANCE = 0.02
# The height is rounded up to a row of 0.27 um on about 175 um.
ASPECT_TOLERANCE = 0.02

PIN_EDGES = [
    (r"seq_", "west"), (r"apb_", "west"), (r"clk$", "west"), (r"rst_n$", "west"),
    (r"pclk$", "west"), (r"presetn$", "west"), (r"scan_", "west"), (r"test_mode$", "west"),
    (r"ex_", "east"),
    (r"bus_in\[", "north"), (r"ld_wr_", "north"),
    (r"bus_out\[", "south"),
]
SYNCHRONIZER_PATTERNS = [r"^u_core_reset[./]", r"^u_apb_reset[./]", r"^u_core_flag[./]", r"_sync[./]"]
SCAN_CHAINS = 16
PCLK_CHAIN = 15


# ---------------------------------------------------------------------------
# LEF and DEF readers
# ---------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.direction = defaultdict(dict)
        self.layers = []
        self.via_layers = defaultdict(set)
        self.site = {}

    def read(self, path):
        macro = None
        pin = None
        via = None
        layer = None
        for raw in Path(path).read_text(errors="replace").splitlines():
            words = raw.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "SITE" and macro is None and len(words) == 2:
                layer = None
                self.site_name = words[1]
            elif key == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING":
                if layer not in self.layers:
                    self.layers.append(layer)
            elif key == "VIA" and macro is None and len(words) >= 2:
                via = words[1]
            elif key == "LAYER" and via is not None:
                self.via_layers[via].add(words[1])
            elif key == "END" and len(words) > 1 and via is not None and words[1] == via:
                via = None
            elif key == "SIZE" and macro is None and getattr(self, "site_name", None):
                self.site[self.site_name] = (float(words[1]), float(words[3]))
                self.site_name = None
            elif macro and key == "CLASS" and pin is None:
                self.kind[macro] = words[1]
            elif macro and key == "SIZE" and pin is None:
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and key == "PIN":
                pin = words[1]
            elif macro and pin and key == "DIRECTION":
                self.direction[macro][pin] = words[1]
            elif key == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None

    def layer_index(self, name):
        return self.layers.index(name) if name in self.layers else -1


def plain(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS)\b.*?;(.*?)^\s*END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    tokens = body.split()
    statement = []
    for token in tokens:
        if token == "-" and not statement:
            continue
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.dbu for value in die]
        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.dbu, int(y) / self.dbu, int(count_x), int(step_x) / self.dbu))
        parts = sections(text)
        self.components = {}
        for words in statements(parts.get("COMPONENTS", "")):
            name, master = plain(words[0]), words[1]
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    entry["status"] = word
                    entry["x"] = int(words[index + 2]) / self.dbu
                    entry["y"] = int(words[index + 3]) / self.dbu
                    entry["orient"] = words[index + 5]
                elif word == "HALO":
                    offset = index + 1
                    if words[offset] == "SOFT":
                        offset += 1
                    entry["halo"] = [int(value) / self.dbu for value in words[offset:offset + 4]]
            self.components[name] = entry
        self.pins = {}
        for words in statements(parts.get("PINS", "")):
            entry = {"layers": [], "x": None, "y": None, "net": None, "direction": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "LAYER":
                    entry["layers"].append(words[index + 1])
                elif word == "NET":
                    entry["net"] = plain(words[index + 1])
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    entry["x"] = int(words[index + 2]) / self.dbu
                    entry["y"] = int(words[index + 3]) / self.dbu
            self.pins[plain(words[0])] = entry
        self.nets = {}
        self.wire_layers = defaultdict(set)
        self.wire_vias = defaultdict(set)
        for words in statements(parts.get("NETS", "")):
            name = plain(words[0])
            connections = []
            index = 1
            while index + 3 < len(words) and words[index] == "(":
                connections.append((plain(words[index + 1]), words[index + 2]))
                index += 4
            self.nets[name] = connections
            for position, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                    self.wire_layers[name].add(words[position + 1])
                elif word == ")" and position + 1 < len(words) and words[position + 1] not in ("(", "NEW", "+", ";") \
                        and not re.match(r"^-?\d+$", words[position + 1]):
                    self.wire_vias[name].add(words[position + 1])
        self.def_vias = defaultdict(set)
        for words in statements(parts.get("VIAS", "")):
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON") and index > 0:
                    self.def_vias[words[0]].add(words[index - 1] if words[index - 1] != "+" else words[index + 1])
                elif word == "LAYERS":
                    self.def_vias[words[0]].update(words[index + 1:index + 4])
        self.blockages = []
        for words in statements(parts.get("BLOCKAGES", "")):
            if words[0] != "PLACEMENT":
                continue
            numbers = [int(word) / self.dbu for word in words if re.match(r"^-?\d+$", word)]
            soft = "SOFT" in words or "PARTIAL" in words
            for index in range(0, len(numbers) - 3, 4):
                self.blockages.append((numbers[index:index + 4], soft))
        self.pin_of = defaultdict(list)
        for net, connections in self.nets.items():
            for component, pin in connections:
                self.pin_of[(component, pin)].append(net)


def box_of(design, library, name):
    entry = design.components[name]
    width, height = library.size.get(entry["master"], (0.0, 0.0))
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [entry["x"], entry["y"], entry["x"] + width, entry["y"] + height]


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def number(settings, name):
    if name not in settings:
        raise KeyError(f"settings lack {name}")
    return float(settings[name][0])


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def core_box(design, library):
    if not design.rows:
        return None
    boxes = []
    for site, x, y, count, step in design.rows:
        height = library.site.get(site, (0.0, 0.27))[1]
        boxes.append((x, y, x + count * step, y + height))
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)], boxes


def check_outline(design, library, settings, report):
    core, rows = core_box(design, library)
    width = core[2] - core[0]
    height = core[3] - core[1]
    core_area = width * height
    area = defaultdict(float)
    for name, entry in design.components.items():
        master = entry["master"]
        if master not in library.size:
            report.item("utilization", False, f"no LEF size for {master} ({name})")
            return core, rows
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        kind = "macros" if library.kind.get(master) == "BLOCK" else "taps" if master.startswith("TAPCELL") else "cells"
        size = library.size[master]
        area[kind] += size[0] * size[1]
    utilization = sum(area.values()) / core_area
    target = number(settings, "core_utilization")
    report.item("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{utilization:.3f} against {target:.2f} +- {UTILIZATION_TOLERANCE:.2f} "
                f"(cells {area['cells']:.0f}, taps {area['taps']:.0f}, macros {area['macros']:.0f} um2, "
                f"core {width:.2f} x {height:.2f} um)")
    aspect = width / height
    target = number(settings, "core_aspect")
    report.item("aspect ratio", abs(aspect - target) <= ASPECT_TOLERANCE,
                f"{aspect:.3f} against {target:.2f} +- {ASPECT_TOLERANCE:.2f}")
    return core, rows


def check_macros(design, library, settings, core, report):
    macros = [name for name, entry in design.components.items() if library.kind.get(entry["master"]) == "BLOCK"]
    if len(macros) != 8:
        report.item("macro count", False, f"{len(macros)} macros, expected 8")
        return []
    banks = {}
    for name in macros:
        match = re.search(r"(\d+)", name)
        if not match or int(match.group(1)) in banks:
            report.item("macro names", False, f"no bank index can be read from {name}")
            return []
        banks[int(match.group(1))] = name
    if sorted(banks) != list(range(8)):
        report.item("macro names", False, f"bank indices {sorted(banks)}")
        return []

    wrong = []
    for bank, name in banks.items():
        expected = "FN" if bank % 2 == 0 else "N"
        orient = design.components[name]["orient"]
        if orient != expected or design.components[name]["status"] not in ("FIXED", "PLACED"):
            wrong.append(f"B{bank} {name} {orient} (expected {'MY' if expected == 'FN' else 'R0'})")
    report.item("macro orientation", not wrong, "; ".join(wrong) or "B0 B2 B4 B6 MY, B1 B3 B5 B7 R0")

    boxes = [box_of(design, library, banks[bank]) for bank in range(8)]
    order = sorted(range(8), key=lambda bank: boxes[bank][0])
    same_row = max(box[1] for box in boxes) - min(box[1] for box in boxes) < 1e-3
    flush = abs(boxes[0][0] - core[0]) < 1e-3
    report.item("macro row", order == list(range(8)) and same_row and flush,
                f"west to east {' '.join('B%d' % bank for bank in order)}, "
                f"{'one row' if same_row else 'not in one row'}, "
                f"B0 {'flush with' if flush else 'off'} the core's west edge")
    strip = core[2] - boxes[7][2]
    bus = boxes[4][0] - boxes[3][2]
    needed_strip = number(settings, "east_strip_min")
    needed_bus = number(settings, "bus_channel")
    report.item("channels", strip >= needed_strip - 1e-3 and bus >= needed_bus - 1e-3,
                f"bus channel {bus:.2f} um (at least {needed_bus}), east strip {strip:.2f} um (at least {needed_strip})")
    return boxes


def check_keepouts(design, library, settings, boxes, rows, report):
    if not boxes:
        report.item("keep-outs", False, "no macro row to check")
        return
    halo_x = number(settings, "macro_halo_x")
    halo_y = number(settings, "macro_halo_y")
    zones = [[box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y] for box in boxes]
    row_hits = sum(1 for row in rows for zone in zones if overlaps(row, zone))
    report.item("row keep-out", row_hits == 0,
                f"{row_hits} row pieces inside the {halo_x} x {halo_y} um macro halos")

    channel = [boxes[3][2], boxes[3][1] - halo_y, boxes[4][0], boxes[3][3] + halo_y]
    covered = any(not soft and box[0] <= channel[0] + 1e-3 and box[1] <= channel[1] + 1e-3 and
                  box[2] >= channel[2] - 1e-3 and box[3] >= channel[3] - 1e-3
                  for box, soft in design.blockages)
    report.item("bus channel blockage", covered,
                f"hard placement blockage over x {channel[0]:.2f} to {channel[2]:.2f}, "
                f"y {channel[1]:.2f} to {channel[3]:.2f} um {'present' if covered else 'missing'}")

    # Taps and end caps follow the rows, which the row check covers.
    hard = [box for box, soft in design.blockages if not soft]
    intruders = []
    for name, entry in design.components.items():
        if entry["x"] is None or library.kind.get(entry["master"]) == "BLOCK" or entry["master"].startswith("TAPCELL"):
            continue
        box = box_of(design, library, name)
        if any(overlaps(box, zone) for zone in zones) or any(overlaps(box, zone) for zone in hard):
            intruders.append(name)
    report.item("cell keep-out", not intruders,
                f"{len(intruders)} cells in macro halos or hard blockages" +
                (f", such as {' '.join(intruders[:5])}" if intruders else ""))


def check_pins(design, library, settings, report):
    die = design.die
    wrong = []
    unmatched = []
    signal_pins = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        expected = [side for pattern, side in PIN_EDGES if re.match(pattern, name)]
        if not expected:
            unmatched.append(name)
        elif edge != expected[0]:
            wrong.append(f"{name} on {edge}, expected {expected[0]}")
    report.item("pin edges", not wrong and not unmatched,
                f"{len(signal_pins)} signal pins; {len(wrong)} on a wrong edge" +
                (f" ({'; '.join(wrong[:5])})" if wrong else "") +
                (f"; no edge rule for {' '.join(unmatched[:5])}" if unmatched else ""))

    misaligned = []
    pairs = 0
    for name, pin in design.pins.items():
        match = re.match(r"^bus_in(\[\d+\])$", name)
        if not match:
            continue
        partner = design.pins.get("bus_out" + match.group(1))
        pairs += 1
        if partner is None or partner["x"] is None or pin["x"] is None or abs(partner["x"] - pin["x"]) > 1e-3:
            misaligned.append(name)
    report.item("bus pin pairs", pairs > 0 and not misaligned,
                f"{pairs} bus_in bits, {len(misaligned)} without bus_out at the same x" +
                (f" ({' '.join(misaligned[:5])})" if misaligned else ""))


def check_layers(design, library, settings, report):
    top = "M7"
    limit = library.layer_index(top)
    pin_layers = {layer for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                  for layer in pin["layers"]}
    high_pins = sorted(layer for layer in pin_layers if library.layer_index(layer) > limit)
    via_layers = dict(library.via_layers)
    via_layers.update(design.def_vias)
    high_nets = []
    for net in set(design.wire_layers) | set(design.wire_vias):
        layers = set(design.wire_layers.get(net, ()))
        for via in design.wire_vias.get(net, ()):
            layers |= via_layers.get(via, set())
        if any(library.layer_index(layer) > limit for layer in layers):
            high_nets.append(net)
    setting_layers = []
    for name in ("signal_layers", "clock_layers", "pin_layers_h", "pin_layers_v"):
        for value in settings.get(name, []):
            setting_layers += value.split("-")
    high_settings = sorted({layer for layer in setting_layers if library.layer_index(layer) > limit})
    routed = sum(1 for net in design.wire_layers if design.wire_layers[net])
    report.item("routing layers", not high_pins and not high_nets and not high_settings,
                f"signal pins on {' '.join(sorted(pin_layers))}; {routed} nets with wires, {len(high_nets)} above {top}"
                f"{'; settings name ' + ' '.join(high_settings) if high_settings else ''}"
                f"{'; pins on ' + ' '.join(high_pins) if high_pins else ''}")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = design.components.get(component, {}).get("master")
                direction = library.direction.get(master, {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def net(self, component, pin):
        nets = self.design.pin_of.get((component, pin), [])
        return nets[0] if nets else None

    def master(self, component):
        return self.design.components[component]["master"]

    def trace_polarity(self, net, buffers, inverters):
        """Follow a net back through buffers and inverters: the port reached, or None, and the inverters passed."""
        inversions = 0
        for _ in range(64):
            if net is None or net not in self.driver:
                return None, inversions
            component, pin = self.driver[net]
            if component == "PIN":
                return pin, inversions
            master = self.master(component)
            if re.match(inverters, master):
                inversions += 1
            elif not re.match(buffers, master):
                return None, inversions
            net = self.net(component, "A")
        return None, inversions

    def trace_back(self, net, through):
        """Follow a net back through cells whose master matches through."""
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            component, pin = self.driver[net]
            if component == "PIN":
                return pin
            master = self.master(component)
            step = None
            for pattern, input_pin in through:
                if re.match(pattern, master):
                    step = input_pin
                    break
            if step is None:
                return None
            net = self.net(component, step)
        return None


def check_chains(design, library, chain_file, report):
    netlist = Netlist(design, library)
    clock_cells = [(r"^ICG", "CLK"), (r"^(BUF|HB|CKINV|INV)", "A")]
    clock_of = {}

    def clock(component):
        if component not in clock_of:
            clock_of[component] = netlist.trace_back(netlist.net(component, "CLK"), clock_cells)
        return clock_of[component]

    scan_flops = {name for name, entry in design.components.items() if re.match(r"^SDF[HL]x", entry["master"])}

    # Repair can put buffers and inverters between a QN and the next SI.
    def scan_inputs(net):
        found, nets, visited = [], [net], set()
        while nets and len(visited) < 64:
            current = nets.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in netlist.loads.get(current, []):
                if pin == "SI" and component in scan_flops:
                    found.append(component)
                elif pin == "A" and component != "PIN" and re.match(r"^(BUF|HB|INV)", netlist.master(component)):
                    nets.append(netlist.net(component, "Y"))
        return found
    plain_flops = [name for name, entry in design.components.items() if re.match(r"^DFF", entry["master"])]
    chains = {}
    problems = []
    seen = defaultdict(int)
    for chain in range(SCAN_CHAINS):
        net = design.pins.get(f"scan_in[{chain}]", {}).get("net")
        order = []
        while net is not None:
            next_flops = scan_inputs(net)
            if len(next_flops) > 1:
                problems.append(f"chain {chain} forks after position {len(order) - 1}")
                break
            if not next_flops:
                break
            flop = next_flops[0]
            if seen[flop]:
                problems.append(f"chain {chain} loops at {flop}")
                break
            seen[flop] += 1
            order.append(flop)
            net = netlist.net(flop, "QN")
        end = None
        if order:
            net_back = design.pins.get(f"scan_out[{chain}]", {}).get("net")
            for _ in range(16):
                component, pin = netlist.driver.get(net_back, (None, None))
                if component == order[-1] and pin == "QN":
                    end = net_back
                    break
                if component is None or component == "PIN" or not re.match(r"^(BUF|HB|INV)", netlist.master(component)):
                    break
                net_back = netlist.net(component, "A")
        if end is None:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        chains[chain] = order

    lengths = [len(chains[chain]) for chain in range(SCAN_CHAINS)]
    on_chain = sum(1 for flop in scan_flops if seen[flop] == 1)
    off_chain = sorted(flop for flop in scan_flops if seen[flop] == 0)
    report.item("scan chains", not problems and not off_chain and all(lengths),
                f"16 chains of {' '.join(map(str, lengths))}; {on_chain} of {len(scan_flops)} scan flops on one chain"
                + (f"; {len(off_chain)} on none, such as {' '.join(off_chain[:3])}" if off_chain else "")
                + (f"; {'; '.join(problems[:4])}" if problems else ""))

    wrong_clock = []
    for chain, order in chains.items():
        expected = "pclk" if chain == PCLK_CHAIN else "clk"
        wrong_clock += [f"{flop} on chain {chain} clocked by {clock(flop)}" for flop in order if clock(flop) != expected]
    clk_lengths = [lengths[chain] for chain in range(SCAN_CHAINS) if chain != PCLK_CHAIN]
    balanced = max(clk_lengths) - min(clk_lengths) <= 1
    report.item("chain clocks", not wrong_clock and balanced,
                f"chain 15 holds {lengths[PCLK_CHAIN]} pclk flops, clk chains {min(clk_lengths)} to {max(clk_lengths)}"
                + (f"; {len(wrong_clock)} flops on the wrong clock, such as {wrong_clock[0]}" if wrong_clock else ""))

    first_stages = []
    synchronizers = sorted(flop for flop in scan_flops if any(re.search(pattern, flop) for pattern in SYNCHRONIZER_PATTERNS))
    for chain, order in chains.items():
        if not order:
            continue
        last = order[-1]
        source = netlist.net(last, "D")
        for _ in range(8):
            component, pin = netlist.driver.get(source, (None, None))
            if component is None or component == "PIN":
                break
            master = netlist.master(component)
            if re.match(r"^(DFF|SDF)", master):
                if clock(component) != clock(last):
                    first_stages.append(f"chain {chain} ends on {last}")
                break
            if not re.match(r"^(BUF|HB|INV)", master):
                break
            source = netlist.net(component, "A")
    report.item("synchronizers", not first_stages and not synchronizers,
                f"{len(synchronizers)} synchronizer flops on chains, {len(first_stages)} chains ending on a first stage; "
                f"{len(plain_flops)} flops left without scan"
                + (f"; {'; '.join(first_stages[:3])}" if first_stages else "")
                + (f"; {' '.join(synchronizers[:3])}" if synchronizers else ""))

    # Setup repair may rebuffer the enable tree with a pair of inverters.
    def enable_reached(flop):
        source, inversions = netlist.trace_polarity(netlist.net(flop, "SE"), r"^(BUF|HB)", r"^INV")
        return source == "scan_en" and inversions % 2 == 0

    se_pins = [flop for flop in scan_flops]
    off_tree = [flop for flop in se_pins if not enable_reached(flop)]
    report.item("scan enable", not off_tree,
                f"{len(se_pins) - len(off_tree)} of {len(se_pins)} SE pins reach scan_en through buffers "
                "and an even number of inverters"
                + (f"; not {' '.join(off_tree[:3])}" if off_tree else ""))

    if chain_file:
        described = defaultdict(list)
        for line in Path(chain_file).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            chain, position, inversions, clock_name, name = line.split(None, 4)
            described[int(chain)].append((int(position), int(inversions), clock_name, name))
        mismatched = []
        for chain in range(SCAN_CHAINS):
            entries = sorted(described.get(chain, []))
            names = [entry[3] for entry in entries]
            if names != chains[chain]:
                mismatched.append(f"chain {chain} order")
            elif any(entry[1] != entry[0] + 1 for entry in entries):
                mismatched.append(f"chain {chain} inversions")
            elif any(entry[2] != ("pclk" if chain == PCLK_CHAIN else "clk") for entry in entries):
                mismatched.append(f"chain {chain} clock")
        report.item("chain description", not mismatched,
                    f"{Path(chain_file).name} " + ("matches the layout" if not mismatched else "differs: " + ", ".join(mismatched[:4])))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--settings", required=True, help="layout settings (Tcl)")
    parser.add_argument("--chains", help="chain description written by the stitch")
    parser.add_argument("--lef", nargs="*", help="LEF files; the kit's are taken by default")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
        lefs = [platform / "asap7_tech_1x_201209.lef", platform / "fakeram_256x128.lef"]
        lefs += sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    library = Library()
    for lef in lefs:
        if not Path(lef).exists():
            sys.exit(f"check_floorplan: no LEF {lef}")
        library.read(lef)

    design = Design(args.def_file)
    settings = read_settings(args.settings)
    report = Report()
    print(f"check_floorplan: {args.def_file}, {len(design.components)} components, {len(design.pins)} pins")
    try:
        core, rows = check_outline(design, library, settings, report)
        boxes = check_macros(design, library, settings, core, report)
        check_keepouts(design, library, settings, boxes, rows, report)
        check_pins(design, library, settings, report)
        check_chains(design, library, args.chains, report)
        check_layers(design, library, settings, report)
    except (KeyError, ValueError, TypeError, IndexError) as error:
        report.item("check", False, f"could not run: {error!r}")
    print(f"check_floorplan: {report.failures} items failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
