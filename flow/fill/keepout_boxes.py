#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def main():
    parser = argparse.ArgumentParser(description="List the routed wires of some nets as boxes in database units.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as text:
        wanted = {line.strip() for line in text if line.strip()}
    if not wanted:
        print(f"keepout_boxes: no nets in {args.nets}")
        return 1

    config = kdb.LEFDEFReaderConfiguration()
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.net_property_name = 1
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # The wires sit in the top cell; vias are cells of their own, whose
    # shapes are left out, since the wires beside them are kept clear.
    scale = int(round(layout.dbu * 1000))
    found = set()
    lines = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name not in METALS:
            continue
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net is None or str(net) not in wanted:
                continue
            found.add(str(net))
            # A routed path may bend, so it is cut into boxes.
            for part in shape.polygon.decompose_trapezoids():
                box = part.bbox()
                lines.append(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}")
    if not lines:
        print(f"keepout_boxes: none of the {len(wanted)} nets has wires in {args.def_path}")
        return 1
    partial = args.out + ".partial"
    with open(partial, "w") as out:
        out.write("\n".join(sorted(lines)) + "\n")
    os.replace(partial, args.out)
    print(f"keepout_boxes: {len(lines)} wire boxes of {len(found)} of {len(wanted)} nets to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
