#!/usr/bin/env python3
import argparse
import json
import sys
import time

import klayout.db as kdb

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24

TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
FRONT_END_KEEPOUT = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Metal1 to Metal4 are drawn inside the memories, so their fill keeps out of
# every macro. Metal5 and TopMetal1 run over them in the block's own grid.
MACRO_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}


def shapes_below(top, index, macros):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(macros)
    return kdb.Region(shapes)


def flat_region(layout, top, layer, datatype, macros):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return shapes_below(top, index, macros)


def layer_region(layout, top, layer, macros, skip=()):
    region = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and info.datatype not in skip:
            region += shapes_below(top, index, macros)
    return region


def grid(frame, width, height, step_x, step_y, offset_x=0, offset_y=0):
    boxes = kdb.Region()
    y = frame.bottom + offset_y
    while y + height <= frame.top:
        x = frame.left + offset_x
        while x + width <= frame.right:
            boxes.insert(kdb.Box(x, y, x + width, y + height))
            x += step_x
        y += step_y
    return boxes


def place(layout, top, layer, boxes):
    ordered = sorted(boxes.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
    shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
    for polygon in ordered:
        shapes.insert(polygon.bbox())
    return len(ordered)


def main():
    parser = argparse.ArgumentParser(description="Add metal, Activ and GatPoly fill to a block's GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fill-rules", required=True, help="the platform's fill.json")
    parser.add_argument("--drc-rules", required=True, help="the kit's sg13g2_tech_default.json")
    parser.add_argument("--layers", nargs="+",
                        default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
    parser.add_argument("--edge-um", type=float, default=1.0, help="fill-free strip inside the die edge")
    args = parser.parse_args()

    start = time.time()
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill: no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    with open(args.fill_rules) as text:
        metal_rules = json.load(text)["layers"]
    with open(args.drc_rules) as text:
        drc = json.load(text)["drc_rules"]

    die = top.bbox()
    frame = die.enlarged(-units(args.edge_um), -units(args.edge_um))
    print(f"fill: {args.top} die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
          f"fill frame {args.edge_um} um inside the edge")

    # CELL OUTLINES
    # The memories' own shapes are never read: their whole outline is kept
    # free on the layers that they use, and they use none above Metal4.
    macros = kdb.Region()
    macro_cells = set()
    outlines = kdb.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        outlines.insert(instance.bbox())
        if name.startswith("RM_"):
            macros.insert(instance.bbox())
            macro_cells.add(instance.cell_index)
    outlines.merge()
    macros.merge()
    macro_cells = sorted(macro_cells)
    for index in macro_cells:
        used = [layout.get_info(layer).layer for layer in layout.layer_indexes()
                if not layout.cell(index).bbox_per_layer(layer).empty()]
        above = [name for name, rule in metal_rules.items() if rule["layer"] in used and name not in MACRO_LAYERS]
        if above:
            print(f"fill: {layout.cell(index).name} has shapes on {', '.join(above)}")
            return 1
    trans = flat_region(layout, top, *TRANS, macro_cells)
    no_metal_fill = flat_region(layout, top, *NO_METAL_FILL, macro_cells)
    counts = {}

    # METAL FILL
    for name in args.layers:
        rule = metal_rules[name]
        shape = rule["non-opc"]
        layer = rule["layer"]
        width, height = units(shape["width"][0]), units(shape["height"][0])
        space_fill, space_other = units(shape["space_to_fill"]), units(shape["space_to_non_fill"])
        step = time.time()
        keepout = layer_region(layout, top, layer, macro_cells, skip=(FILL_DATATYPE,)).sized(space_other)
        keepout += trans.sized(units(drc["MFil_d"] if name.startswith("Metal") else drc["TM1Fil_d"]))
        keepout += no_metal_fill
        if name in MACRO_LAYERS:
            keepout += macros.sized(space_other)
        free = kdb.Region(frame) - keepout
        boxes = grid(frame, width, height, width + space_fill, height + space_fill).inside(free)
        counts[name] = place(layout, top, layer, boxes)
        print(f"fill: {name} {counts[name]} shapes of {shape['width'][0]} x {shape['height'][0]} um, "
              f"{time.time() - step:.0f} s")

    # ACTIV AND GATPOLY FILL
    # Only outside every cell's outline, since a device layer over a cell would
    # change it. The outlines hold every front-end shape of the cells, so only
    # the top cell's own are read. Rows of Activ squares alternate with rows
    # of GatPoly bars.
    step = time.time()
    front_space = units(max(drc["AFil_c"], drc["AFil_d"], drc["GFil_d"], drc["GFil_e"]))
    keepout = outlines.sized(front_space) + trans.sized(units(max(drc["AFil_e"], drc["GFil_f"])))
    for layer, datatype in FRONT_END_KEEPOUT + [(1, NOFILL_DATATYPE), (5, NOFILL_DATATYPE)]:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            margin = 0 if datatype == NOFILL_DATATYPE else front_space
            keepout += kdb.Region(top.shapes(index)).sized(margin)
    free = kdb.Region(frame) - keepout
    activ = units(drc["AFil_size_x"])
    bar_width, bar_height = units(drc["GFil_size_x"]), units(drc["GFil_size_y"])
    gap = units(drc["AFil_c"])
    row = activ + gap + bar_height + gap
    activ_boxes = grid(frame, activ, activ, activ + units(drc["AFil_space"]), row).inside(free)
    bar_boxes = grid(frame, bar_width, bar_height, bar_width + units(drc["GFil_c"]), row,
                     offset_y=activ + gap).inside(free)
    counts["Activ"] = place(layout, top, 1, activ_boxes)
    counts["GatPoly"] = place(layout, top, 5, bar_boxes)
    print(f"fill: Activ {counts['Activ']} squares of {drc['AFil_size_x']} um, GatPoly {counts['GatPoly']} bars of "
          f"{drc['GFil_size_x']} x {drc['GFil_size_y']} um, {time.time() - step:.0f} s")

    # WRITE
    # Timestamps are left out, so the same input gives the same bytes.
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.write_context_info = False
    layout.write(args.out, options)
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"fill: {summary}")
    print(f"fill: wrote {args.out} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
