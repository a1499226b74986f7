#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
CLOCK_PINS = {"CLK"}
HIGH_PINS = {"RESET_B"}                # on the tie-high at insertion, other inputs on the tie-low
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")


class SpareError(Exception):
    pass


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, box):
    return (microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2))


def read_block(path):
    if not os.path.isfile(path):
        raise SpareError(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SpareError(f"cannot read {path}")
    return db.getChip().getBlock()


# CLUSTERS
# A cluster's tie nets are the ones that its own tie cells drive, whatever
# their names.

def clusters(block):
    found = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            found.setdefault(int(match.group(1)), []).append(inst)
    return found


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return nets[0] if len(nets) == 1 else None


def tie_nets(cells):
    """The cluster's tie-low and tie-high nets."""
    nets = {}
    for inst in cells:
        kind = kind_of(inst)
        if kind in ("tie_low", "tie_high"):
            net = output_net(inst)
            if net is not None:
                nets[kind] = net.getName()
    return nets.get("tie_low"), nets.get("tie_high")


def kind_of(inst):
    return re.sub(r"_flop_\d+$", "_flop", SPARE.match(inst.getName()).group(2))


def is_free(inst, low, high, cluster_cells):
    """Each input on the tie net that insertion gave its pin, outputs open. A
    clock gate's output may clock only its cluster's spare flops. A tie may
    feed only its cluster."""
    names = {cell.getName() for cell in cluster_cells}
    kind = kind_of(inst)
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if iterm.isInputSignal():
            if pin in CLOCK_PINS and kind.endswith(("_flop", "_gate")):
                continue
            tie = high if pin in HIGH_PINS else low
            if net is None or tie is None or net.getName() != tie:
                return False
        elif iterm.isOutputSignal() and net is not None:
            if not reaches_only(net, inst, names):
                return False
            if kind.endswith("_gate"):
                continue
            if not kind.startswith("tie_"):
                return False
    return True


def reaches_only(net, driver, names):
    """Whether a net reaches, through the clock tree's buffers, only the named cells."""
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getBTerms():
            return False
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst == driver or iterm.isOutputSignal():
                continue
            if inst.getName() in names:
                continue
            output = output_net(inst)
            if not REPEATER.match(inst.getMaster().getName()) or output is None:
                return False
            pending.append(output)
    return True


def names_of(inst):
    master = inst.getMaster().getName()
    return {kind_of(inst), master, master.removeprefix("sg13g2_")}


# POINT

def driver_point(block, name):
    net = block.findNet(name)
    if net is None:
        raise SpareError(f"no net {name} in the database")
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            box = bterm.getBBox()
            return centre(block, box), f"port {bterm.getName()}"
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            return centre(block, inst.getBBox()), f"{inst.getName()}/{iterm.getMTerm().getName()}"
    raise SpareError(f"net {name} has no driver")


def check_point(block, x, y):
    die = block.getDieArea()
    low = (microns(block, die.xMin()), microns(block, die.yMin()))
    high = (microns(block, die.xMax()), microns(block, die.yMax()))
    if not (low[0] <= x <= high[0] and low[1] <= y <= high[1]):
        raise SpareError(f"({x:g}, {y:g}) is outside the die ({low[0]:g}, {low[1]:g}) to "
                         f"({high[0]:g}, {high[1]:g}) um")


# SEARCH

def nearest(block, kind, x, y, count):
    groups = clusters(block)
    if not groups:
        raise SpareError("the database holds no spare cells")
    kinds = {kind_of(inst) for cells in groups.values() for inst in cells}
    if not any(kind in names_of(inst) for cells in groups.values() for inst in cells):
        raise SpareError(f"unknown spare kind {kind}; kinds: {', '.join(sorted(kinds))}")
    found = []
    for cells in groups.values():
        low, high = tie_nets(cells)
        for inst in cells:
            if kind not in names_of(inst) or not is_free(inst, low, high, cells):
                continue
            cx, cy = centre(block, inst.getBBox())
            found.append((abs(cx - x) + abs(cy - y), inst.getName(), inst.getMaster().getName(), cx, cy))
    found.sort()
    return found[:count]


def run(args):
    if args.count < 1:
        raise SpareError(f"--count {args.count} asks for no spare")
    block = read_block(args.odb)
    if args.net:
        (x, y), source = driver_point(block, args.net)
    else:
        x, y = args.at
        source = "point"
    check_point(block, x, y)
    rows = nearest(block, args.kind, x, y, args.count)
    if not rows:
        raise SpareError(f"no free spare of kind {args.kind}")
    print(f"find_spares: {len(rows)} free {args.kind} nearest to ({x:.3f}, {y:.3f}) um, {source}")
    print("instance cell x_um y_um distance_um")
    for distance, name, master, cx, cy in rows:
        print(f"{name} {master} {cx:.3f} {cy:.3f} {distance:.3f}")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="List the free spare cells of a kind nearest to a point or to a net's driver. "
                    "Distances are Manhattan, between cell centres, in um.")
    parser.add_argument("--odb", required=True, help="the placed or routed database")
    parser.add_argument("--kind", required=True,
                        help="a cluster kind (nand2_1, core_flop, reg_gate, tie_low) or a cell name")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="a point in um")
    where.add_argument("--net", help="a net, whose driver is the point")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    # The odb module lives in OpenROAD's own Python.
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("find_spares: FAIL, openroad not found")
            return 2
        command = [openroad, "-python", "-exit", "-no_splash", "-no_init",
                   os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.run(command).returncode

    try:
        return run(args)
    except SpareError as error:
        print(f"find_spares: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
