#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import sys
import time

import klayout.db as kdb

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
FRONT_END_KEEPOUT = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Metal1 to Metal4 are drawn inside the memories, so their fill keeps out of
# every macro. Metal5 and TopMetal1 run over them in the block's own grid.
MACRO_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}

# The rule document and the deck's extra rules hold Metal(n) fill to 1.0 um
# width and 0.42 um space (MFil.a1, MFil.b). The rule values file gives 2.0
# and 0.6 under MFil_a1 and MFil_b, which no deck checks, so the second
# pass keeps to the document's values.
METAL_FILL_SPACE = 0.42

# Second pass shapes in um, largest first, each tried until none fits
METAL_CASCADE = [(5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (1.0, 5.0), (5.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
TOP_CASCADE = [(10.0, 10.0), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)]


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
    region.merge()
    return region


def fill_pass(frame, keepouts, width, height, space):
    # Boxes of width x height at least space apart, each at least the given
    # distance from its keepout. KLayout places them polygon by polygon and
    # shifts the pattern between rounds until nothing more fits.
    halo = space // 2
    region = frame.sized(halo)
    for keepout, distance in keepouts:
        region -= keepout.sized(distance - halo)

    # Most gaps between wires are too small for the shape. Dropping them first
    # spares the fill from visiting each one in every round.
    core = region.sized(-(width // 2 + halo - 1), -(height // 2 + halo - 1), 2)
    region = region.interacting(core)
    scratch = kdb.Layout()
    holder = scratch.create_cell("holder")
    pattern = scratch.create_cell("pattern")
    holder.fill_region_multi(region, pattern.cell_index(), kdb.Box(-halo, -halo, width + halo, height + halo),
                             kdb.Vector(width + space, 0), kdb.Vector(0, height + space), kdb.Vector(0, 0),
                             None, kdb.Box())
    boxes = kdb.Region()
    for instance in holder.each_inst():
        for trans in instance.cell_inst.each_trans():
            boxes.insert(kdb.Box(0, 0, width, height).transformed(trans))
    return boxes


def cascade(frame, keepouts, shapes, space, units, name):
    placed = kdb.Region()
    for width, height in shapes:
        start = time.time()
        boxes = fill_pass(frame, keepouts + [(placed, units(space))], units(width), units(height), units(space))
        placed += boxes
        print(f"fill: {name} {boxes.count()} of {width} x {height} um, {time.time() - start:.0f} s", flush=True)
    return placed


def fill_layer(job):
    gds, top_name, name, settings = job
    start = time.time()
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    macro_cells, macros = [], kdb.Region()
    outlines = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            continue
        outlines.insert(instance.bbox())
        if instance.cell.name.startswith("RM_"):
            macros.insert(instance.bbox())
            macro_cells.append(instance.cell_index)
    macro_cells = sorted(set(macro_cells))
    macros.merge()
    trans = flat_region(layout, top, *TRANS, macro_cells)
    frame = kdb.Region(top.bbox().enlarged(-units(settings["edge"]), -units(settings["edge"])))

    if name == "Activ":
        # Only outside every cell's outline, since a device layer over a cell
        # would change it. The outlines hold every front-end shape of the
        # cells, so only the top cell's own are read.
        keepouts = [(outlines.merged(), units(settings["front_space"])), (trans, units(settings["trans"]))]
        for layer, datatype in FRONT_END_KEEPOUT + [(1, NOFILL_DATATYPE)]:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                margin = 0 if datatype == NOFILL_DATATYPE else settings["front_space"]
                keepouts.append((kdb.Region(top.shapes(index)), units(margin)))
        size = units(settings["size"])
        placed = fill_pass(frame, keepouts, size, size, units(settings["space"]))
        note = f"{settings['size']} um squares at {settings['space']} um"
    else:
        layer = settings["layer"]
        drawn = layer_region(layout, top, layer, macro_cells, skip=(FILL_DATATYPE,))
        drawn += flat_region(layout, top, *NO_METAL_FILL, macro_cells)
        keepouts = [(trans, units(settings["trans"]))]
        if name in MACRO_LAYERS:
            drawn += macros
        # Wires of clock nets and of the nets of least slack keep a wider
        # space to fill (keepout_nets.tcl), in both passes.
        clear = kdb.Region()
        scale = layout.dbu * 1000
        for left, bottom, right, top_edge in settings.get("keepout", ()):
            clear.insert(kdb.Box(round(left / scale), round(bottom / scale), round(right / scale),
                                 round(top_edge / scale)))
        if not clear.is_empty():
            keepouts.append((clear.merged(), units(settings["keepout_space"])))
        if name == "TopMetal1":
            placed = cascade(frame, keepouts + [(drawn, units(settings["space_to_wire"]))], TOP_CASCADE,
                             settings["space"], units, name)
            note = f"{TOP_CASCADE[0][0]} to {TOP_CASCADE[-1][0]} um at {settings['space']} um"
        else:
            # First the platform's shape at its own spacings, then the
            # smaller shapes at the kit's least spacings in what is left.
            first = fill_pass(frame, keepouts + [(drawn, units(settings["first_to_wire"]))],
                              units(settings["first_width"]), units(settings["first_height"]),
                              units(settings["first_space"]))
            print(f"fill: {name} {first.count()} of {settings['first_width']} x {settings['first_height']} um, "
                  f"{time.time() - start:.0f} s", flush=True)
            second = cascade(frame, keepouts + [(drawn, units(settings["space_to_wire"])),
                                                (first, units(settings["space"]))],
                             METAL_CASCADE, settings["space"], units, name)
            placed = first + second
            note = f"{first.count()} of {settings['first_width']} x {settings['first_height']} um"
    boxes = sorted((box.bottom, box.left, box.top, box.right) for box in (polygon.bbox() for polygon in placed.each()))
    return name, settings.get("layer", 1), boxes, f"{note}, {time.time() - start:.0f} s"


def main():
    parser = argparse.ArgumentParser(description="Add metal and Activ fill to a block's GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fill-rules", required=True, help="the platform's fill.json")
    parser.add_argument("--drc-rules", required=True, help="the kit's sg13g2_tech_default.json")
    parser.add_argument("--layers", nargs="+",
                        default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "Activ"])
    parser.add_argument("--edge-um", type=float, default=1.0, help="fill-free strip inside the die edge")
    parser.add_argument("--jobs", type=int, default=1, help="layers filled at the same time")
    parser.add_argument("--second-to-wire-um", type=float, help="second pass space to other shapes, MFil.c if not given")
    parser.add_argument("--keepout", help="wire boxes (layer and corners in database units) that fill keeps clear of")
    parser.add_argument("--keepout-um", type=float, default=1.0, help="space from those wires to fill")
    args = parser.parse_args()

    keepout = {}
    if args.keepout:
        with open(args.keepout) as text:
            for line in text:
                fields = line.split()
                if len(fields) != 5:
                    print(f"fill: unreadable keep-out line in {args.keepout}: {line.strip()}")
                    return 1
                keepout.setdefault(fields[0], []).append(tuple(int(value) for value in fields[1:]))
        if not keepout:
            print(f"fill: no keep-out wires in {args.keepout}")
            return 1

    start = time.time()
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill: no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu

    with open(args.fill_rules) as text:
        metal_rules = json.load(text)["layers"]
    with open(args.drc_rules) as text:
        drc = json.load(text)["drc_rules"]

    die = top.bbox()
    print(f"fill: {args.top} die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
          f"fill frame {args.edge_um} um inside the edge")

    # MEMORY LAYERS
    # The memories' own shapes are never read: their whole outline is kept
    # free on the layers that they use, and they use none above Metal4.
    macro_cells = sorted({instance.cell_index for instance in top.each_inst() if instance.cell.name.startswith("RM_")})
    for index in macro_cells:
        used = [layout.get_info(layer).layer for layer in layout.layer_indexes()
                if not layout.cell(index).bbox_per_layer(layer).empty()]
        above = [name for name, rule in metal_rules.items() if rule["layer"] in used and name not in MACRO_LAYERS]
        if above:
            print(f"fill: {layout.cell(index).name} has shapes on {', '.join(above)}")
            return 1

    # SETTINGS PER LAYER
    jobs = []
    for name in args.layers:
        settings = {"edge": args.edge_um}
        if name == "Activ":
            settings.update(size=drc["AFil_size_x"], space=drc["AFil_b"],
                            front_space=max(drc["AFil_c"], drc["AFil_d"], drc["AFil_c1"]), trans=drc["AFil_e"])
        elif name == "TopMetal1":
            settings.update(layer=metal_rules[name]["layer"], space=drc["TM1Fil_b"], space_to_wire=drc["TM1Fil_c"],
                            trans=drc["TM1Fil_d"])
        else:
            shape = metal_rules[name]["non-opc"]
            settings.update(layer=metal_rules[name]["layer"], first_width=shape["width"][0],
                            first_height=shape["height"][0], first_space=shape["space_to_fill"],
                            first_to_wire=shape["space_to_non_fill"], space=METAL_FILL_SPACE,
                            space_to_wire=args.second_to_wire_um or drc["MFil_c"], trans=drc["MFil_d"])
        if name != "Activ":
            settings.update(keepout=keepout.get(name, []), keepout_space=args.keepout_um)
        jobs.append((args.gds, args.top, name, settings))

    # FILL
    with multiprocessing.Pool(max(1, min(args.jobs, len(jobs)))) as pool:
        results = sorted(pool.imap_unordered(fill_layer, jobs), key=lambda result: args.layers.index(result[0]))

    # WRITE
    # Boxes go in sorted order and timestamps are left out, so the same
    # input gives the same bytes.
    counts = {}
    for name, layer, boxes, note in results:
        shapes = top.shapes(layout.layer(layer, FILL_DATATYPE))
        for bottom, left, upper, right in boxes:
            shapes.insert(kdb.Box(left, bottom, right, upper))
        counts[name] = len(boxes)
        print(f"fill: {name} {len(boxes)} shapes, {note}")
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
