#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import find_spares  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "find_spares.py")


class Results:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


def cli(odb_path, *arguments):
    command = ["python3", SCRIPT, "--odb", odb_path, *arguments]
    done = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return done.returncode, done.stdout + done.stderr


def names(rows):
    return [row[1] for row in rows]


# IN-PROCESS CASES
# The cluster nearest to the die's centre is used up one cell at a time, and
# each used cell must drop out of the list. A spare flop of the next cluster
# is used for the reset case, because both of the first cluster's are taken.

def search_cases(results, block):
    die = block.getDieArea()
    x = find_spares.microns(block, (die.xMin() + die.xMax()) / 2)
    y = find_spares.microns(block, (die.yMin() + die.yMax()) / 2)

    rows = find_spares.nearest(block, "nand2_1", x, y, 4)
    results.check(len(rows) == 4, f"4 nand2_1 asked for, {len(rows)} listed")
    results.check(all(name.endswith("_nand2_1") for name in names(rows)), f"other kinds listed: {names(rows)}")
    results.check([row[0] for row in rows] == sorted(row[0] for row in rows), "distances not in order")
    results.check(names(find_spares.nearest(block, "sg13g2_nand2_1", x, y, 4)) == names(rows),
                  "the cell name and the kind give different lists")
    if len(rows) < 2:
        return
    cluster, neighbour = (row[1].rsplit("_", 2)[0] for row in rows[:2])
    every = sum(len(cells) for cells in find_spares.clusters(block).values())

    (dx, dy), source = find_spares.driver_point(block, f"{cluster}_low")
    results.check(source == f"{cluster}_tie_low/L_LO", f"driver of {cluster}_low is {source}")
    first = names(find_spares.nearest(block, "inv_1", dx, dy, 1))
    results.check(first == [f"{cluster}_inv_1"], f"nearest inv_1 to {cluster}'s tie-low is {first}")
    (px, py), source = find_spares.driver_point(block, "clk_core")
    results.check(source == "port clk_core", f"driver of clk_core is {source}")
    ports = names(find_spares.nearest(block, "core_gate", px, py, 1))
    results.check(len(ports) == 1, "no spare clock gate found from the clk_core port")

    used = odb.dbNet_create(block, "test_find_spares_used")
    low = block.findNet(f"{cluster}_low")
    high = block.findNet(f"{cluster}_high")
    neighbour_low = block.findNet(f"{neighbour}_low")
    neighbour_high = block.findNet(f"{neighbour}_high")
    for net in (low, high, neighbour_low, neighbour_high):
        net.setDoNotTouch(False)

    def use(instance, pin, net):
        inst = block.findInst(instance)
        inst.setDoNotTouch(False)
        iterm = inst.findITerm(pin)
        if net is None:
            iterm.disconnect()
        else:
            iterm.connect(net)

    for kind, instance, pin, net in (
            ("inv_1", f"{cluster}_inv_1", "Y", used),
            ("nand2_1", f"{cluster}_nand2_1", "A", used),
            ("mux2_1", f"{cluster}_mux2_1", "S", None),
            ("core_flop", f"{cluster}_core_flop_0", "Q", used),
            ("core_flop", f"{cluster}_core_flop_1", "D", used),
            ("core_gate", f"{cluster}_core_gate", "GATE", high),
            ("nor2_1", f"{cluster}_nor2_1", "B", high),
            ("core_flop", f"{neighbour}_core_flop_0", "RESET_B", neighbour_low)):
        before = names(find_spares.nearest(block, kind, dx, dy, every))
        use(instance, pin, net)
        after = names(find_spares.nearest(block, kind, dx, dy, every))
        results.check(instance in before and instance not in after,
                      f"{instance} with {pin} {'open' if net is None else 'on ' + net.getName()} is "
                      f"{'still' if instance in after else 'not even before'} listed as free")
        results.check(set(before) - set(after) == {instance}, f"using {instance} changed more than itself")


# COMMAND-LINE CASES
def command_cases(results, path):
    code, text = cli(path, "--kind", "buf_4", "--at", "100", "100", "--count", "2")
    listed = [line for line in text.splitlines() if line.startswith("spare_")]
    results.check(code == 0 and "instance cell x_um y_um distance_um" in text and len(listed) == 2,
                  f"a plain query exited {code}: {text.strip()[-300:]}")
    for arguments, message in (
            (["--kind", "nand5_9", "--at", "100", "100"], "FAIL unknown spare kind nand5_9"),
            (["--kind", "inv_1", "--at", "-5", "100"], "FAIL (-5, 100) is outside the die"),
            (["--kind", "inv_1", "--at", "100", "99999"], "FAIL (100, 99999) is outside the die"),
            (["--kind", "inv_1", "--net", "test_find_spares_no_such_net"],
             "FAIL no net test_find_spares_no_such_net")):
        code, text = cli(path, *arguments)
        results.check(code == 1 and f"find_spares: {message}" in text,
                      f"{' '.join(arguments)} exited {code} without '{message}': {text.strip()[-300:]}")
    code, text = cli(path + ".missing", "--kind", "inv_1", "--at", "100", "100")
    results.check(code == 1 and "find_spares: FAIL no database" in text,
                  f"a missing database exited {code}: {text.strip()[-300:]}")


def main():
    parser = argparse.ArgumentParser(description="Test find_spares.py on a database with spare cells.")
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    results = Results()
    try:
        block = find_spares.read_block(args.odb)
        command_cases(results, args.odb)
        search_cases(results, block)
    except Exception as error:
        print(f"test_find_spares: FAIL, could not run: {type(error).__name__}: {error}")
        return 2
    for message in results.failures:
        print(f"test_find_spares: FAIL {message}")
    verdict = "PASS" if not results.failures else "FAIL"
    print(f"test_find_spares: {verdict}, {results.passed} passed, {len(results.failures)} failed "
          f"({os.path.basename(args.odb)})")
    return 0 if not results.failures else 1


if __name__ == "__main__":
    sys.exit(main())
