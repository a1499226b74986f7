#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def vertical_gaps(itf_path):
    """Oxide between each metal's top and the next metal's bottom, from the
    kit's layer stack, in which a conductor lies at the bottom of the
    dielectric listed just above it."""
    thickness, above = {}, {}
    previous = None
    with open(itf_path) as text:
        for line in text:
            match = re.match(r"\s*(DIELECTRIC|CONDUCTOR)\s+(\w+)\s*\{.*THICKNESS\s*=\s*([0-9.]+)", line)
            if not match:
                continue
            kind, name, value = match.group(1), match.group(2), float(match.group(3))
            if kind == "CONDUCTOR":
                thickness[name] = value
                above[name] = previous
            else:
                previous = value
    gaps = {}
    for lower, upper in zip(METALS, METALS[1:]):
        if lower not in thickness or above.get(lower) is None:
            raise SystemExit(f"keepout_boxes: no {lower} with its dielectric in {itf_path}")
        gaps[(lower, upper)] = above[lower] - thickness[lower]
        if gaps[(lower, upper)] <= 0:
            raise SystemExit(f"keepout_boxes: no oxide above {lower} in {itf_path}")
    return gaps


def main():
    parser = argparse.ArgumentParser(description="List the routed wires of some nets as boxes in database units.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--itf", required=True, help="the kit's layer stack, for the oxide between metals")
    parser.add_argument("--keepout-um", type=float, required=True, help="space that the fill keeps from each box")
    args = parser.parse_args()
    gaps = vertical_gaps(args.itf)

    wanted = {}
    with open(args.nets) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[1] not in ("clock", "slack"):
                print(f"keepout_boxes: unreadable line in {args.nets}: {line.strip()}")
                return 1
            wanted[fields[0]] = fields[1]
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
    # Fill on the layers above and below loads a wire too. A plate further
    # out than twice the oxide between the layers sees little of the wire's
    # fringe field, so the footprint of each wire on a path of least slack
    # goes on both neighbours, grown so that with the fill's own space the
    # plate keeps that distance. Clock wires keep their own layer clear only,
    # since on both neighbours as well they took Metal2 under its global
    # minimum (34.00% on r14).
    scale = int(round(layout.dbu * 1000))
    neighbours = {}
    for (lower, upper), gap in gaps.items():
        grow = max(0, int(round((2 * gap - args.keepout_um) * 1000)))
        neighbours.setdefault(lower, []).append((upper, grow))
        neighbours.setdefault(upper, []).append((lower, grow))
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
            slack_net = wanted[str(net)] == "slack"
            found.add(str(net))
            # A routed path may bend, so it is cut into boxes.
            for part in shape.polygon.decompose_trapezoids():
                box = part.bbox()
                left, bottom, right, top_edge = box.left * scale, box.bottom * scale, box.right * scale, box.top * scale
                lines.append(f"{name} {left} {bottom} {right} {top_edge}")
                for neighbour, grow in neighbours[name] if slack_net else ():
                    lines.append(f"{neighbour} {left - grow} {bottom - grow} {right + grow} {top_edge + grow}")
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
