#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

FILL_DATATYPE = 22
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}


def main():
    parser = argparse.ArgumentParser(description="List the metal fill of a GDS as boxes in database units.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill_boxes: no cell {args.top} in {args.gds}")
        return 1

    # The database counts in nm on this kit, as the GDS does.
    scale = int(round(layout.dbu * 1000))
    count = 0
    other = 0
    partial = args.out + ".partial"
    with open(partial, "w") as out:
        for layer, name in METALS.items():
            index = layout.find_layer(layer, FILL_DATATYPE)
            if index is None:
                continue
            # Fill may also sit in cells placed in the top cell, as a fill tool's arrays do.
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                if shapes.shape().is_box():
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    out.write(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
                    count += 1
                else:
                    other += 1
                shapes.next()
    if other or count == 0:
        os.remove(partial)
        if other:
            print(f"fill_boxes: {other} fill shapes in {args.gds} are not boxes, which the list cannot hold")
        else:
            print(f"fill_boxes: no metal fill in {args.gds}")
        return 1
    os.replace(partial, args.out)
    print(f"fill_boxes: {count} boxes to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
