#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Floorplan section of the specification
UTILIZATION = 0.53
ASPECT = 1.6
LANE_CHANNEL = 120.0
SLICE_CHANNEL = 230.0
ABOUT = 0.10                 # "about" a channel width
PLACED_CEILING = 0.58        # placement repair may add a few points to the 53 %
ROOT_GATE_REACH = 50.0       # root clock gates "near" the clk_core pin (um)

CORRELATOR = [("acc_0", "R0"), ("hist_0", "MX"), ("acc_1", "R0"), ("hist_1", "MX")]
STATE = [(f"state_bank{bank}_{number}", "R0" if bank == 0 else "MX")
         for number in range(3) for bank in range(2)]

FLOP = re.compile(r"^sg13g2_(s?)df\w+_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
REPEATER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
CHAINS = 8
REG_CHAIN = 7                # the clk_reg chain; the others share the clk_core flops
MEAN_HOP = 50.0              # um between chain neighbours, on average, for an order by location
SYNCHRONIZER = re.compile(r"^(u_\w+[./]u_sync_\w+|u_reset_\w+)[./]stage[12]_reg$")

# Spare cells section of the specification
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_REACH = 250.0          # um, Manhattan, from every standard cell to a cluster
SPARE_SHARE = (0.01, 0.02)   # of the standard-cell area
SPARE_GATES = {"inv_1": "sg13g2_inv_1", "inv_4": "sg13g2_inv_4", "buf_1": "sg13g2_buf_1",
               "buf_4": "sg13g2_buf_4", "nand2_1": "sg13g2_nand2_1", "nor2_1": "sg13g2_nor2_1",
               "a21oi_1": "sg13g2_a21oi_1", "o21ai_1": "sg13g2_o21ai_1",
               "mux2_1": "sg13g2_mux2_1", "xor2_1": "sg13g2_xor2_1",
               "tie_low": "sg13g2_tielo", "tie_high": "sg13g2_tiehi"}
SPARE_CLOCKED = {"gate": "sg13g2_slgcp_1", "flop_0": "sg13g2_sdfrbp_1", "flop_1": "sg13g2_sdfrbp_1"}
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")


class Report:
    def __init__(self):
        self.failures = []
        self.skipped = []
        self.passed = 0

    def skip(self, message):
        self.skipped.append(message)

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(?:export\s+|override\s+)*(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_limits(path):
    import tomllib
    with open(path, "rb") as text:
        return tomllib.load(text)


def read_port_edges(path):
    with open(path) as text:
        lines = text.read().splitlines()
    start = lines.index("Ports")
    rows = []
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and rows:
            break
        row = re.match(r"^   \* - ?(.*)$", line)
        cell = re.match(r"^     - ?(.*)$", line)
        if row:
            rows.append([row.group(1)])
        elif cell and rows:
            rows[-1].append(cell.group(1))
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
    header = rows[0]
    if header[:4] != ["port", "dir", "width", "edge"]:
        raise ValueError(f"unexpected Ports header {header}")
    edges = {}
    for row in rows[1:]:
        names = re.findall(r"``(\w+)``", row[0])
        width = re.match(r"^(\d+)( each)?$", row[2])
        if not names or not width or row[3] not in ("west", "east", "north", "south"):
            raise ValueError(f"unparsed Ports row {row}")
        for name in names:
            edges[name] = (row[3], int(width.group(1)))
    return edges


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def find_macro(block, leaf):
    pattern = re.compile(r"^(u_correlator[./]" + leaf + r"[./]sram|u_loop_engine[./]u_state_ram[./]"
                         + leaf + r")$")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "BLOCK" and pattern.match(inst.getName())]
    return found[0] if len(found) == 1 else None


def pin_edge(block, inst):
    box = inst.getBBox()
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        if pin.yMin() == box.yMin():
            edges.add("bottom")
        elif pin.yMax() == box.yMax():
            edges.add("top")
        else:
            edges.add("other")
    return edges.pop() if len(edges) == 1 else "mixed"


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def check_outline(report, block, record):
    core = box_um(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.check(all(abs(a - b) < 0.01 for a, b in zip(core, record["core_um"])),
                 f"core {core} differs from the fixed outline {record['core_um']}")
    report.check(abs(width / height - ASPECT) <= 0.01 * ASPECT,
                 f"core aspect {width / height:.3f}, specification {ASPECT}")
    start = (record["cell_area_um2"] + record["areas_um2"]["macros"]) / (width * height)
    report.check(abs(start - UTILIZATION) <= 0.005,
                 f"starting utilization {start:.3f}, specification {UTILIZATION}")
    return core


def check_macros(report, block, core, settings):
    site = block.getRows()[0].getSite()
    site_width = microns(block, site.getWidth())
    row_height = microns(block, site.getHeight())
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    report.check(len(macros) == 10, f"{len(macros)} macros, 10 expected")

    placed = {}
    for leaf, orient in CORRELATOR + STATE:
        inst = find_macro(block, leaf)
        if not report.check(inst is not None, f"macro {leaf} not found by name"):
            continue
        placed[leaf] = (inst, box_um(block, inst.getBBox()))
        report.check(inst.getOrient() == orient,
                     f"{inst.getName()} is {inst.getOrient()}, {orient} expected")
        report.check(inst.getPlacementStatus() in ("LOCKED", "FIRM", "COVER"),
                     f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        box = placed[leaf][1]
        on_site = abs((box[0] - core[0]) / site_width - round((box[0] - core[0]) / site_width))
        on_row = abs((box[1] - core[1]) / row_height - round((box[1] - core[1]) / row_height))
        report.check(on_site < 1e-3 and on_row < 1e-3,
                     f"{inst.getName()} at ({box[0]:.3f}, {box[1]:.3f}) is off the site and row grid")
        report.check(covers(core, box), f"{inst.getName()} lies outside the core")
    if len(placed) != len(CORRELATOR) + len(STATE):
        return placed

    # Facing pairs: the upper macro's pins face down, the lower one's up.
    pairs = [("acc_0", "hist_0", LANE_CHANNEL), ("acc_1", "hist_1", LANE_CHANNEL)]
    pairs += [(f"state_bank0_{s}", f"state_bank1_{s}", SLICE_CHANNEL) for s in range(3)]
    for upper, lower, nominal in pairs:
        upper_inst, upper_box = placed[upper]
        lower_inst, lower_box = placed[lower]
        report.check(pin_edge(block, upper_inst) == "bottom",
                     f"{upper} pins do not face the channel below it")
        report.check(pin_edge(block, lower_inst) == "top",
                     f"{lower} pins do not face the channel above it")
        report.check(abs(upper_box[0] - lower_box[0]) < 0.01,
                     f"{upper} and {lower} are not aligned in x")
        channel = upper_box[1] - lower_box[3]
        report.check(abs(channel - nominal) <= ABOUT * nominal,
                     f"channel {upper}/{lower} is {channel:.1f} um, about {nominal:.0f} expected")

    # East column: correlator, acc_0 on the north edge and hist_1 on the south edge.
    east = [placed[leaf][1] for leaf, _ in CORRELATOR]
    report.check(all(abs(box[2] - core[2]) < site_width for box in east),
                 "correlator column is not flush with the east core edge")
    report.check(core[3] - east[0][3] < row_height, "acc_0 is not on the north edge")
    report.check(abs(east[3][1] - core[1]) < 0.01, "hist_1 is not on the south edge")
    report.check(all(east[i][1] > east[i + 1][3] for i in range(3)),
                 "correlator macros are not stacked acc_0, hist_0, acc_1, hist_1 from the north")

    # Middle column: three facing pairs back to back, slice 0 at the top.
    middle = [placed[leaf][1] for leaf, _ in STATE]
    report.check(all(abs(box[0] - middle[0][0]) < 0.01 for box in middle),
                 "state macros are not in one column")
    report.check(all(middle[i][1] > middle[i + 1][3] - 0.01 for i in range(5)),
                 "state macros are not stacked bank 0 over bank 1, slice 0 at the top")
    for i in (1, 3):
        report.check(middle[i][1] - middle[i + 1][3] < row_height,
                     f"{STATE[i][0]} and {STATE[i + 1][0]} are not back to back")
    report.check(middle[0][2] < east[0][0], "middle column is not west of the correlator column")
    report.check(middle[0][0] - core[0] > 2 * float(settings["MACRO_HALO"]),
                 "no west strip left of the middle column")
    return placed


def check_keepouts(report, block, core, placed, settings):
    halo = float(settings["MACRO_HALO"])
    halo_pins = float(settings["MACRO_HALO_PINS"])
    mouth = float(settings["CHANNEL_MOUTH"])
    hard = [box_um(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    soft = [box_um(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    cells = [(inst, box_um(block, inst.getBBox())) for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.isPlaced()]

    # Global placement leaves cells off the rows and across blockages, so the
    # keep-outs are held empty only once the cells are legalized.
    site = block.getRows()[0].getSite()
    legal = all((inst.getLocation()[0] - block.getCoreArea().xMin()) % site.getWidth() == 0
                and (inst.getLocation()[1] - block.getCoreArea().yMin()) % site.getHeight() == 0
                for inst, _ in cells)
    if cells and not legal:
        report.skip("cells inside keep-outs not judged: the cells are not legalized yet")

    for leaf, (inst, box) in placed.items():
        below = halo_pins if pin_edge(block, inst) == "bottom" else halo
        above = halo_pins if pin_edge(block, inst) == "top" else halo
        keepout = (max(core[0], box[0] - halo), max(core[1], box[1] - below),
                   min(core[2], box[2] + halo), min(core[3], box[3] + above))
        report.check(any(covers(area, keepout) for area in hard),
                     f"no hard blockage covers the keep-out of {leaf}")
        if legal:
            intruders = [cell.getName() for cell, cell_box in cells if overlaps(cell_box, keepout)]
            report.check(not intruders,
                         f"{len(intruders)} cells inside the keep-out of {leaf}, e.g. {intruders[:3]}")

    mouths = []
    for upper, lower in (("acc_0", "hist_0"), ("acc_1", "hist_1")):
        x = placed[upper][1][0]
        mouths.append((f"{upper}/{lower} west", (x - mouth, placed[lower][1][3], x + mouth,
                                                 placed[upper][1][1])))
    for s in range(3):
        upper_box = placed[f"state_bank0_{s}"][1]
        lower_box = placed[f"state_bank1_{s}"][1]
        for side, x in (("west", upper_box[0]), ("east", upper_box[2])):
            mouths.append((f"slice {s} {side}",
                           (x - mouth, lower_box[3], x + mouth, upper_box[1])))
    for name, area in mouths:
        report.check(any(covers(blockage, area) for blockage in soft),
                     f"no soft blockage over the {name} channel mouth")


def check_pins(report, block, core, placed, edges):
    die = box_um(block, block.getDieArea())
    middle_y = (core[1] + core[3]) / 2
    middle = [placed[leaf][1] for leaf, _ in STATE if leaf in placed]
    expected = set()
    for name, (edge, width) in edges.items():
        if width == 1:
            expected.add(name)
        else:
            expected.update(f"{name}[{bit}]" for bit in range(width))

    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(bx.getTechLayer().getName(), box_um(block, bx))
                 for pin in bterm.getBPins() for bx in pin.getBoxes()]
        ports[bterm.getName()] = boxes
    report.check(set(ports) == expected,
                 f"ports differ from the interface: extra {sorted(set(ports) - expected)[:5]}, "
                 f"missing {sorted(expected - set(ports))[:5]}")

    for name, boxes in ports.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if not report.check(len(boxes) == 1, f"port {name} has {len(boxes)} pin shapes, one expected"):
            continue
        layer, box = boxes[0]
        touching = {"west": abs(box[0] - die[0]) < 0.01, "east": abs(box[2] - die[2]) < 0.01,
                    "south": abs(box[1] - die[1]) < 0.01, "north": abs(box[3] - die[3]) < 0.01}
        edge = edges.get(base, ("unlisted", 0))[0]
        report.check(touching.get(edge, False), f"port {name} is not on the {edge} edge")
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if base in ("chan_a_i", "chan_a_q"):
            report.check(centre_y > middle_y, f"{name} is not in the upper half of the west edge")
        if base in ("chan_b_i", "chan_b_q"):
            report.check(centre_y < middle_y, f"{name} is not in the lower half of the west edge")
        if base == "clk_core":
            report.check(abs(centre_y - middle_y) < 5.0, f"clk_core is {centre_y - middle_y:.1f} um "
                         "from mid-height")
        if edge == "north" and middle:
            report.check(middle[0][0] <= centre_x <= middle[0][2],
                         f"{name} is not above the middle column")
        if edge == "south" and middle:
            report.check(core[0] <= centre_x <= middle[0][0],
                         f"{name} is not under the west strip")


def check_root_gates(report, block):
    pin = [box_um(block, bx) for p in block.findBTerm("clk_core").getBPins() for bx in p.getBoxes()]
    if not report.check(len(pin) == 1, "clk_core has no single pin shape"):
        return
    pin_x = (pin[0][0] + pin[0][2]) / 2
    pin_y = (pin[0][1] + pin[0][3]) / 2
    for name in ("u_gate_front", "u_gate_loop", "u_gate_corr"):
        cells = [inst for inst in block.getInsts()
                 if inst.getName().startswith(name) and "gcp" in inst.getMaster().getName()]
        if not report.check(len(cells) == 1, f"{len(cells)} clock gate cells under {name}"):
            continue
        box = box_um(block, cells[0].getBBox())
        distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
        report.check(cells[0].isPlaced() and distance <= ROOT_GATE_REACH,
                     f"{name} is {distance:.0f} um from the clk_core pin")


def via_layers(sbox):
    via = sbox.getTechVia() or sbox.getBlockVia()
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def check_layers(report, block, placed, settings, limits):
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    report.check(settings.get("MAX_ROUTING_LAYER") == top,
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, the limits say {top}")
    tech = block.getDb().getTech()
    top_level = tech.findLayer(top).getRoutingLevel()

    pin_layers = set()
    supply_pin_layers = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for bx in pin.getBoxes():
                pin_layers.add(bx.getTechLayer().getName())
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_pin_layers.add(bx.getTechLayer().getName())
    above = sorted(name for name in pin_layers if tech.findLayer(name).getRoutingLevel() > top_level)
    report.check(not above, f"pins above {top}: {above}")
    report.check(supply_pin_layers == {top_supply},
                 f"supply pins on {sorted(supply_pin_layers)}, the limits say {top_supply}")

    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if not report.check(net is not None and net.getBTerms(), f"no supply port {net_name}"):
            continue
        straps = {}
        used = set()
        sram_vias = {leaf: 0 for leaf in placed}
        boxes = {leaf: box for leaf, (_, box) in placed.items()}
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    layers = via_layers(sbox)
                    used.update(layers)
                    if layers == ("Metal4", "Metal5"):
                        x = microns(block, (sbox.xMin() + sbox.xMax()) / 2)
                        y = microns(block, (sbox.yMin() + sbox.yMax()) / 2)
                        for leaf, box in boxes.items():
                            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                                sram_vias[leaf] += 1
                    continue
                used.add(sbox.getTechLayer().getName())
                direction = "horizontal" if sbox.getDX() > sbox.getDY() else "vertical"
                straps.setdefault(sbox.getTechLayer().getName(), set()).add(direction)
        above = sorted(name for name in used if tech.findLayer(name).getRoutingLevel() > top_level)
        report.check(not above, f"{net_name} grid reaches {above}")
        report.check(straps.get("Metal1") == {"horizontal"}, f"{net_name} has no Metal1 followpins")
        report.check(straps.get("Metal5") == {"horizontal"},
                     f"{net_name} Metal5 straps are not all horizontal ({straps.get('Metal5')})")
        report.check(straps.get(top_supply) == {"vertical"},
                     f"{net_name} {top_supply} straps are not all vertical ({straps.get(top_supply)})")
        for leaf, count in sram_vias.items():
            report.check(count > 0, f"no {net_name} Metal4 to Metal5 vias over {leaf}")


def check_placement(report, block, core):
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    if not cells or not all(inst.isPlaced() for inst in cells):
        return None
    um2 = block.getDbUnitsPerMicron() ** 2
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = area / um2 / ((core[2] - core[0]) * (core[3] - core[1]))
    # The ceiling holds for placement. The tree and hold repair add cells on top.
    if any(inst.getName().startswith("clkbuf_") for inst in block.getInsts()):
        report.skip(f"utilization {utilization:.3f} not held to the placement ceiling "
                    f"{PLACED_CEILING}: the clock tree is built")
    else:
        report.check(utilization <= PLACED_CEILING,
                     f"placed utilization {utilization:.3f} above {PLACED_CEILING}")
    return utilization


def scan_enable_nets(block):
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        return set()
    nets = {port.getNet().getName()}
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and BUFFER.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None \
                            and output.getNet().getName() not in nets:
                        nets.add(output.getNet().getName())
                        pending.append(output.getNet())
    return nets


def check_scan(report, block):
    enable_nets = scan_enable_nets(block)
    report.check(enable_nets, "scan_en drives no net")
    scan, plain, synchronizer, unconnected = [], [], [], []
    for inst in block.getInsts():
        flop = FLOP.match(inst.getMaster().getName())
        if not flop or SPARE.match(inst.getName()):
            continue
        if SYNCHRONIZER.match(inst.getName()):
            synchronizer.append(inst.getName())
        elif not flop.group(1):
            plain.append(inst.getName())
        else:
            scan.append(inst.getName())
            enable = inst.findITerm("SCE").getNet()
            data = inst.findITerm("SCD").getNet()
            if enable is None or enable.getName() not in enable_nets or data is None:
                unconnected.append(inst.getName())
    report.check(scan, "no scan flops")
    report.check(not plain, f"{len(plain)} flops outside the synchronizers are not scan flops, "
                 f"e.g. {plain[:3]}")
    report.check(not unconnected, f"{len(unconnected)} scan flops without SCD or with SCE not "
                 f"buffered from scan_en, e.g. {unconnected[:3]}")
    return len(scan), len(synchronizer), enable_nets


def clock_domain(block, port):
    sinks = set()
    seen = set()
    pending = [block.findBTerm(port).getNet()]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getMaster().getType() == "BLOCK":
                continue
            if FLOP.match(inst.getMaster().getName()):
                if iterm.getMTerm().getName() == "CLK":
                    sinks.add(inst.getName())
                continue
            pending.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
    return sinks


def scan_loads(net):
    """Scan data pins and scan outputs that a net reaches through buffers and delay cells."""
    pins, ports = [], []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        ports.extend(bterm.getName() for bterm in net.getBTerms()
                     if bterm.getName().startswith("scan_out["))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                pins.append(inst)
            elif REPEATER.match(inst.getMaster().getName()):
                pending.extend(output.getNet() for output in inst.getITerms()
                               if output.isOutputSignal())
    return pins, ports


def trace_chain(report, block, index, limit):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = f"scan_out[{index}]"
    if not report.check(scan_in is not None and block.findBTerm(scan_out) is not None,
                        f"chain {index} has no scan_in or scan_out port"):
        return None
    pins, ports = scan_loads(scan_in.getNet())
    chain = []
    while len(chain) <= limit:
        if len(pins) == 1 and not ports:
            flop = pins[0]
            if flop.getName() in chain:
                report.check(False, f"chain {index} loops at {flop.getName()}")
                return None
            chain.append(flop.getName())
            pins, ports = scan_loads(flop.findITerm("Q").getNet())
            continue
        if not pins and ports == [scan_out]:
            report.check(chain, f"scan_in[{index}] reaches {scan_out} without a flop")
            return chain
        where = chain[-1] if chain else f"scan_in[{index}]"
        report.check(False, f"chain {index} forks or ends after {where}: {len(pins)} scan inputs, "
                     f"ports {ports[:3]}")
        return None
    report.check(False, f"chain {index} is longer than the {limit} scan flops")
    return None


def check_chains(report, block, enable_nets):
    scan = {inst.getName() for inst in block.getInsts()
            if (flop := FLOP.match(inst.getMaster().getName())) and flop.group(1)
            and not SPARE.match(inst.getName())}
    core = clock_domain(block, "clk_core")
    host = clock_domain(block, "clk_reg")
    report.check(scan <= core | host, f"{len(scan - core - host)} scan flops on neither clock")

    chains = [trace_chain(report, block, index, len(scan)) for index in range(CHAINS)]
    if not report.check(all(chain is not None for chain in chains), "scan chains not traced"):
        return [len(chain or []) for chain in chains]

    on_chains = [name for chain in chains for name in chain]
    report.check(len(on_chains) == len(set(on_chains)), "a scan flop is on more than one chain")
    missing = scan - set(on_chains)
    report.check(not missing, f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    report.check(not set(on_chains) - scan, "a chain passes a flop that is not a scan flop")
    report.check(set(chains[REG_CHAIN]) == scan & host,
                 f"chain {REG_CHAIN} does not hold exactly the clk_reg scan flops")
    mixed = [index for index, chain in enumerate(chains)
             if index != REG_CHAIN and not set(chain) <= core]
    report.check(not mixed, f"chains {mixed} hold flops outside clk_core")
    lengths = [len(chain) for index, chain in enumerate(chains) if index != REG_CHAIN]
    report.check(max(lengths) - min(lengths) <= 1, f"clk_core chain lengths {lengths} differ by "
                 "more than one flop")

    hops = []
    for chain in chains:
        places = [block.findInst(name).getLocation() for name in chain]
        hops.extend(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(places, places[1:]))
    mean_hop = microns(block, sum(hops) / max(len(hops), 1))
    report.check(mean_hop <= MEAN_HOP, f"scan chain neighbours are {mean_hop:.0f} um apart on average, "
                 f"more than {MEAN_HOP:.0f}: the chains are not ordered by location")
    print(f"scan chain mean hop {mean_hop:.1f} um, longest {microns(block, max(hops)):.0f} um")

    gates = [inst for inst in block.getInsts() if CLOCK_GATE.match(inst.getMaster().getName())
             and not SPARE.match(inst.getName())]
    report.check(gates, "no clock gates")
    open_gates = [inst.getName() for inst in gates if inst.findITerm("SCE").getNet() is None
                  or inst.findITerm("SCE").getNet().getName() not in enable_nets]
    report.check(not open_gates, f"{len(open_gates)} clock gates with SCE off the scan_en tree, "
                 f"e.g. {open_gates[:3]}")
    return [len(chain) for chain in chains]


def clock_loads(net):
    """Flop clock pins that a net reaches through clock buffers."""
    flops, pending, seen = set(), [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if FLOP.match(inst.getMaster().getName()):
                if iterm.getMTerm().getName() == "CLK":
                    flops.add(inst.getName())
            elif REPEATER.match(inst.getMaster().getName()) or "inv" in inst.getMaster().getName():
                pending.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
    return flops


def net_name(iterm):
    return iterm.getNet().getName() if iterm is not None and iterm.getNet() is not None else None


def check_spares(report, block):
    clusters = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    if not report.check(clusters, "no spare clusters"):
        return None

    tree_built = any(inst.getName().startswith("clkbuf_") for inst in block.getInsts())
    core_domain = clock_domain(block, "clk_core")
    host_domain = clock_domain(block, "clk_reg")
    centres, host_centres = [], []
    spare_area = 0
    for number, cells in sorted(clusters.items()):
        name = f"spare_{number}"
        wanted = dict(SPARE_GATES)
        wanted.update({f"core_{kind}": master for kind, master in SPARE_CLOCKED.items()})
        host_pair = any(kind.startswith("reg_") for kind in cells)
        if host_pair:
            wanted.update({f"reg_{kind}": master for kind, master in SPARE_CLOCKED.items()})
        kinds = {kind: cell.getMaster().getName() for kind, cell in cells.items()}
        if not report.check(kinds == wanted, f"{name} holds {sorted(kinds.items())}, not the "
                            f"cluster's cells {sorted(wanted.items())}"):
            continue

        low = net_name(cells["tie_low"].findITerm("L_LO"))
        high = net_name(cells["tie_high"].findITerm("L_HI"))
        report.check(low is not None and high is not None and low != high,
                     f"{name} has no separate tie-low and tie-high nets")
        for kind in SPARE_GATES:
            cell = cells[kind]
            report.check(cell.isDoNotTouch(), f"{cell.getName()} is not dont_touch")
            if kind.startswith("tie_"):
                continue
            for iterm in cell.getITerms():
                if iterm.getSigType() != "SIGNAL":
                    continue
                if iterm.isInputSignal():
                    report.check(net_name(iterm) == low,
                                 f"{cell.getName()}/{iterm.getMTerm().getName()} not on {name}'s tie-low")
                elif iterm.isOutputSignal():
                    report.check(iterm.getNet() is None,
                                 f"{cell.getName()}/{iterm.getMTerm().getName()} is connected")

        for prefix, domain in (("core", core_domain), ("reg", host_domain)):
            if prefix == "reg" and not host_pair:
                continue
            gate = cells[f"{prefix}_gate"]
            report.check(net_name(gate.findITerm("GATE")) == low and net_name(gate.findITerm("SCE")) == low,
                         f"{gate.getName()} enable is not tied low")
            flops = [cells[f"{prefix}_flop_0"], cells[f"{prefix}_flop_1"]]
            report.check(clock_loads(gate.findITerm("GCLK").getNet()) == {f.getName() for f in flops},
                         f"{gate.getName()} does not clock exactly its two spare flops")
            for flop in flops:
                report.check(all(net_name(flop.findITerm(pin)) == low for pin in ("D", "SCD", "SCE"))
                             and net_name(flop.findITerm("RESET_B")) == high,
                             f"{flop.getName()} data, scan or reset pins not tied")
            # Before the tree the gate's clock pin is open and its branch is a property.
            if tree_built:
                for flop in flops:
                    report.check(flop.getName() in domain, f"{flop.getName()} is not clocked from "
                                 f"{'clk_core' if prefix == 'core' else 'clk_reg'}")
            else:
                root = odb.dbStringProperty_find(gate, "spare_root")
                report.check(gate.findITerm("CLK").getNet() is None and root is not None,
                             f"{gate.getName()} is on a clock before the tree or names no branch")

        boxes = [box_um(block, cell.getBBox()) for cell in cells.values()]
        for cell in cells.values():
            x = odb.dbIntProperty_find(cell, "spare_x")
            y = odb.dbIntProperty_find(cell, "spare_y")
            report.check(x is not None and y is not None
                         and tuple(cell.getLocation()) == (x.getValue(), y.getValue()),
                         f"{cell.getName()} is not where the spare insertion placed it")
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        centres.append(centre)
        if host_pair:
            host_centres.append(centre)
        spare_area += sum(cell.getMaster().getWidth() * cell.getMaster().getHeight()
                          for cell in cells.values())

    farthest, farthest_cell, cell_area = 0.0, None, 0
    host_farthest = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or FILLER.match(master.getName()):
            continue
        cell_area += master.getWidth() * master.getHeight()
        if SPARE.match(inst.getName()):
            continue
        box = box_um(block, inst.getBBox())
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if distance > farthest:
            farthest, farthest_cell = distance, inst.getName()
        if inst.getName() in host_domain and host_centres:
            host_farthest = max(host_farthest, min(abs(x - cx) + abs(y - cy) for cx, cy in host_centres))
    report.check(farthest <= SPARE_REACH, f"{farthest_cell} is {farthest:.0f} um from the nearest spare "
                 f"cluster, more than {SPARE_REACH:.0f}")
    report.check(host_centres and host_farthest <= SPARE_REACH,
                 f"a clk_reg flop is {host_farthest:.0f} um from the nearest cluster with clk_reg spares")
    um2 = block.getDbUnitsPerMicron() ** 2
    share = spare_area / cell_area if cell_area else 0.0
    report.check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 f"spares are {100 * share:.2f}% of the standard-cell area, outside "
                 f"{100 * SPARE_SHARE[0]:.0f} to {100 * SPARE_SHARE[1]:.0f}%")
    return (f"spare clusters {len(clusters)} ({len(host_centres)} with clk_reg flops), "
            f"{spare_area / um2:.0f} um2, {100 * share:.2f}% of the standard-cell area, "
            f"farthest cell {farthest:.0f} um")


def run(args):
    report = Report()
    for path in (args.odb, args.config, args.limits, args.interface):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        raise OSError(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    settings = read_config(args.config)
    for key in ("MAX_ROUTING_LAYER", "MACRO_HALO", "MACRO_HALO_PINS", "CHANNEL_MOUTH"):
        if key not in settings:
            raise KeyError(f"{key} not set in {args.config}")
    limits = read_limits(args.limits)
    edges = read_port_edges(args.interface)
    with open(os.path.join(args.run, "floorplan.json")) as text:
        record = json.load(text)

    core = check_outline(report, block, record)
    placed = check_macros(report, block, core, settings)
    if len(placed) == len(CORRELATOR) + len(STATE):
        check_keepouts(report, block, core, placed, settings)
    check_pins(report, block, core, placed, edges)
    check_root_gates(report, block)
    check_layers(report, block, placed, settings, limits)
    utilization = check_placement(report, block, core)
    scan_count, synchronizer_count, enable_nets = check_scan(report, block)
    chain_lengths = check_chains(report, block, enable_nets)
    spares = check_spares(report, block)

    for message in report.failures:
        print(f"FAIL {message}")
    for message in report.skipped:
        print(f"SKIP {message}")
    if utilization is not None:
        print(f"placed utilization {utilization:.3f}")
    print(f"scan flops {scan_count}, synchronizer stages {synchronizer_count}")
    print(f"scan chain lengths {chain_lengths}")
    if spares is not None:
        print(spares)
    verdict = "PASS" if not report.failures else "FAIL"
    print(f"check_floorplan: {verdict}, {report.passed} passed, {len(report.failures)} failed, "
          f"{len(report.skipped)} skipped ({os.path.basename(args.odb)})")
    return 0 if not report.failures else 1


def main():
    parser = argparse.ArgumentParser(description="Hold a pn_tracker layout to its floorplan.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", required=True, help="the run's results folder, with floorplan.json")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "pn_tracker.limits.toml"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    args = parser.parse_args()

    # The odb module lives in OpenROAD's own Python.
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("check_floorplan: FAIL, openroad not found")
            return 2
        command = [openroad, "-python", "-exit", "-no_splash", "-no_init",
                   os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.run(command).returncode

    try:
        return run(args)
    except Exception as error:
        print(f"check_floorplan: FAIL, could not run: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
