#!/usr/bin/env python3
import argparse
import json
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Count the filler cells and the fill shapes in a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fill-rules", required=True, help="the platform's fill.json")
    parser.add_argument("--filler", default=r"^sg13g2_(fill|decap)_\d+$", help="filler cell names")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_fill: no cell {args.top} in {args.gds}")
        return 1

    # FILLER CELLS
    filler = re.compile(args.filler)
    cells = 0
    for instance in top.each_inst():
        if filler.match(instance.cell.name):
            cells += instance.size()

    # FILL SHAPES
    # make fill draws them on each layer's fill datatype in the top cell.
    with open(args.fill_rules) as text:
        rules = json.load(text)["layers"]
    layers = [("Activ", 1, 22), ("GatPoly", 5, 22)]
    for name, rule in rules.items():
        for kind, setting in rule.items():
            if isinstance(setting, dict) and "datatype" in setting:
                layers.append((name, rule["layer"], setting["datatype"]))
    shapes = {}
    for name, layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            count = sum(1 for _ in top.begin_shapes_rec(index))
            if count:
                shapes[name] = shapes.get(name, 0) + count

    if cells == 0:
        print(f"gds_fill: no filler cells in {args.top}")
        return 1
    if not any(name.startswith(("Metal", "TopMetal")) for name in shapes):
        print(f"gds_fill: no metal fill in {args.top}")
        return 1
    fill = ", ".join(f"{name} {count}" for name, count in shapes.items())
    print(f"gds fill: {cells} filler cells, fill shapes: {fill}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
