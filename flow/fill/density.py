#!/usr/bin/env python3
import argparse
import json
import sys
import time

import klayout.db as kdb

# layer, drawn and fill datatypes, global rules (name, key, min or max), window rules
LAYERS = [
    ("Activ", 1, [0, 20, 22], [("AFil.g", "AFil_g", "min"), ("AFil.g1", "AFil_g1", "max")],
     [("AFil.g2", "AFil_g2", "min"), ("AFil.g3", "AFil_g3", "max")]),
    ("GatPoly", 5, [0, 22], [("GFil.g", "GFil_g", "min")], []),
    ("Metal1", 8, [0, 22], [("M1.j", "M1_j", "min"), ("M1.k", "M1_k", "max")],
     [("M1Fil.h", "MFil_h", "min"), ("M1Fil.k", "MFil_k", "max")]),
]
for number, (name, layer) in enumerate([("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)], start=2):
    LAYERS.append((name, layer, [0, 22], [(f"M{number}.j", "Mn_j", "min"), (f"M{number}.k", "Mn_k", "max")],
                   [(f"M{number}Fil.h", "MFil_h", "min"), (f"M{number}Fil.k", "MFil_k", "max")]))
LAYERS += [
    ("TopMetal1", 126, [0, 22], [("TM1.c", "TM1_c", "min"), ("TM1.d", "TM1_d", "max")], []),
    ("TopMetal2", 134, [0, 22], [("TM2.c", "TM2_c", "min"), ("TM2.d", "TM2_d", "max")], []),
]
SLIT_DATATYPE = 24


def windows(chip, size, step):
    # The windows of the kit's density deck: a grid from the lower left corner
    # and one more row and column flush with the top and right edges.
    def starts(low, high):
        length = high - low
        if length <= size:
            return [low]
        count = 1 + (length - size) // step
        values = [low + index * step for index in range(count)]
        if values[-1] + size < high:
            values.append(high - size)
        return values
    return [kdb.Box(x, y, min(x + size, chip.right), min(y + size, chip.top))
            for x in starts(chip.left, chip.right) for y in starts(chip.bottom, chip.top)]


def main():
    parser = argparse.ArgumentParser(description="Global and window densities of a GDS against the kit's rules.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drc-rules", required=True, help="the kit's sg13g2_tech_default.json")
    parser.add_argument("--out", required=True, help="CSV of the figures")
    parser.add_argument("--check", action="store_true", help="exit with 1 when a rule is missed")
    parser.add_argument("--exempt", action="append", default=[], help="a rule that --check leaves out")
    args = parser.parse_args()

    start = time.time()
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"density: no cell {args.top} in {args.gds}")
        return 1
    with open(args.drc_rules) as text:
        rules = json.load(text)["drc_rules"]
    dbu = layout.dbu
    chip = top.bbox()
    size = int(round(rules["MFil_h_w"] / dbu))
    boxes = windows(chip, size, size // 2)
    store = kdb.DeepShapeStore()

    # A layer that the GDS lacks is made empty, so that every region stays deep.
    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            index = layout.layer(layer, datatype)
        return kdb.Region(top.begin_shapes_rec(index), store)

    rows = []
    for name, layer, datatypes, global_rules, window_rules in LAYERS:
        shapes = region(layer, datatypes[0])
        for datatype in datatypes[1:]:
            shapes += region(layer, datatype)
        shapes -= region(layer, SLIT_DATATYPE)
        shapes.merge()
        overall = shapes.area() / chip.area()
        figures = [(shapes & kdb.Region(box)).area() / box.area() for box in boxes]
        least, greatest = min(figures), max(figures)
        for rule, key, side in global_rules + window_rules:
            limit = rules[key]
            value = overall if (rule, key, side) in global_rules else (least if side == "min" else greatest)
            passed = value >= limit if side == "min" else value <= limit
            kind = "global" if (rule, key, side) in global_rules else "window"
            rows.append((name, rule, kind, side, limit, overall, least, greatest, "pass" if passed else "FAIL"))
        print(f"density: {name} global {100 * overall:.2f}% windows {100 * least:.2f} to {100 * greatest:.2f}%")

    with open(args.out, "w") as out:
        out.write("layer,rule,scope,side,limit_pct,global_pct,least_window_pct,greatest_window_pct,result\n")
        for name, rule, kind, side, limit, overall, least, greatest, result in rows:
            out.write(f"{name},{rule},{kind},{side},{100 * limit:.1f},{100 * overall:.2f},"
                      f"{100 * least:.2f},{100 * greatest:.2f},{result}\n")
    missed = [row for row in rows if row[-1] != "pass"]
    print(f"density: {len(boxes)} windows of {rules['MFil_h_w']} um, {len(missed)} of {len(rows)} rules missed, "
          f"{time.time() - start:.0f} s")
    if not args.check:
        return 0

    unknown = sorted(set(args.exempt) - {row[1] for row in rows})
    if unknown:
        print(f"density: FAIL exempt rules that the table lacks: {', '.join(unknown)}")
        return 1
    failing = [row for row in missed if row[1] not in args.exempt]
    for name, rule, kind, side, limit, overall, least, greatest, result in failing:
        value = overall if kind == "global" else (least if side == "min" else greatest)
        print(f"density: FAIL {rule} ({name}, {kind} {side}) {100 * value:.2f}% against {100 * limit:.1f}%")
    exempt = [row[1] for row in missed if row[1] in args.exempt]
    print(f"density: {'FAIL' if failing else 'PASS'}, {len(failing)} rules missed"
          + (f", exempt and missed: {', '.join(exempt)}" if exempt else ""))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
