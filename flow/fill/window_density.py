#!/usr/bin/env python3
import argparse
import json
import sys
import time

import klayout.db as kdb
import numpy

# layer, GDS layer, datatypes counted, datatype taken away, window size, least and greatest keys
LAYERS = [
    ("Activ", 1, [0, 20, 22], None, "AFil_g_w", ("AFil.g2", "AFil_g2"), ("AFil.g3", "AFil_g3")),
]
for number, layer in enumerate([8, 10, 30, 50, 67], start=1):
    LAYERS.append((f"Metal{number}", layer, [0, 22], 24, "MFil_h_w",
                   (f"M{number}Fil.h", "MFil_h"), (f"M{number}Fil.k", "MFil_k")))


class Tiles(kdb.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(ix, iy)] = value


def area_grid(layout, top, layer, datatypes, slit, tile, threads):
    # Area of the layer in each part of a tile split at the upper right lattice.
    die = top.bbox()
    width, height = die.width(), die.height()
    offset_x, offset_y = width % tile, height % tile
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.frame = die.to_dtype(layout.dbu)
    names = []
    for datatype in datatypes + ([slit] if slit is not None else []):
        index = layout.find_layer(layer, datatype)
        if index is None:
            index = layout.layer(layer, datatype)
        processor.input(f"layer_{datatype}", layout, top.cell_index(), index)
        names.append(f"layer_{datatype}")
    expression = " + ".join(names[:len(datatypes)])
    if slit is not None:
        expression = f"({expression}) - layer_{slit}"
    receiver = Tiles()
    processor.output("areas", receiver)
    processor.queue(
        f"var shapes = {expression}; var b = _tile.bbox; "
        f"var x = b.left + {offset_x}; var y = b.bottom + {offset_y}; "
        "_output(areas, [shapes.area(Box.new(b.left, b.bottom, x, y)), shapes.area(Box.new(x, b.bottom, b.right, y)), "
        "shapes.area(Box.new(b.left, y, x, b.top)), shapes.area(Box.new(x, y, b.right, b.top)), shapes.area(b)])")
    processor.execute("window density")

    columns, rows = -(-width // tile), -(-height // tile)
    if len(receiver.areas) != columns * rows:
        raise RuntimeError(f"{len(receiver.areas)} tiles returned of {columns * rows}")
    grid = numpy.zeros((2 * columns, 2 * rows), dtype=numpy.int64)
    for (ix, iy), value in receiver.areas.items():
        parts = [int(part) for part in value[:4]]
        if sum(parts) != int(value[4]):
            raise RuntimeError(f"tile {ix},{iy}: parts add up to {sum(parts)}, tile holds {int(value[4])}")
        grid[2 * ix, 2 * iy], grid[2 * ix + 1, 2 * iy] = parts[0], parts[1]
        grid[2 * ix, 2 * iy + 1], grid[2 * ix + 1, 2 * iy + 1] = parts[2], parts[3]
    return grid


def boundaries(length, tile):
    # The column (or row) boundaries of area_grid's array. With no offset a
    # point comes twice, around a column of no width.
    count = -(-length // tile)
    offset = length % tile
    points = []
    for index in range(count):
        points += [index * tile, index * tile + offset]
    points.append(count * tile)
    return numpy.array(points, dtype=numpy.int64)


def main():
    parser = argparse.ArgumentParser(
        description="Density of every window that lies wholly inside the block, against the kit's window limits.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drc-rules", required=True, help="the kit's sg13g2_tech_default.json")
    parser.add_argument("--out", required=True, help="CSV of the figures")
    parser.add_argument("--tile-um", type=float, default=20.0, help="window step, which must divide the window")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    try:
        with open(args.drc_rules) as text:
            rules = json.load(text)["drc_rules"]
        layout = kdb.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"window_density: FAIL cannot read input: {error}")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"window_density: FAIL no cell {args.top} in {args.gds}")
        return 2
    dbu = layout.dbu
    die = top.bbox()
    tile = int(round(args.tile_um / dbu))

    rows = []
    errors = []
    for name, layer, datatypes, slit, size_key, (least_rule, least_key), (most_rule, most_key) in LAYERS:
        missing = [key for key in (size_key, least_key, most_key) if key not in rules]
        if missing:
            errors.append(f"{name}: no {', '.join(missing)} in {args.drc_rules}")
            continue
        size = int(round(rules[size_key] / dbu))
        least_limit, most_limit = float(rules[least_key]), float(rules[most_key])
        if size % tile or size > die.width() or size > die.height():
            errors.append(f"{name}: a {rules[size_key]} um window does not fit the die in steps of {args.tile_um} um")
            continue
        drawn = layout.find_layer(layer, 0)
        if drawn is None or top.begin_shapes_rec(drawn).at_end():
            errors.append(f"{name}: no shapes on {layer}/0 in {args.gds}")
            continue

        step = time.time()
        grid = area_grid(layout, top, layer, datatypes, slit, tile, args.threads)
        xs = boundaries(die.width(), tile)
        ys = boundaries(die.height(), tile)
        table = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1), dtype=numpy.int64)
        table[1:, 1:] = grid.cumsum(axis=0).cumsum(axis=1)

        # Windows start at every edge from which a whole window fits.
        def starts(points, length):
            first = [index for index, point in enumerate(points) if point + size <= length]
            ends = {int(point): index for index, point in enumerate(points)}
            pairs = {}
            for index in first:
                target = int(points[index]) + size
                if target not in ends:
                    raise RuntimeError(f"no edge at {target * dbu} um")
                pairs.setdefault(int(points[index]), (index, ends[target]))
            return pairs

        columns = starts(xs, die.width())
        lines = starts(ys, die.height())
        x_low = numpy.array([pair[0] for pair in columns.values()])
        x_high = numpy.array([pair[1] for pair in columns.values()])
        y_low = numpy.array([pair[0] for pair in lines.values()])
        y_high = numpy.array([pair[1] for pair in lines.values()])
        areas = (table[numpy.ix_(x_high, y_high)] - table[numpy.ix_(x_low, y_high)]
                 - table[numpy.ix_(x_high, y_low)] + table[numpy.ix_(x_low, y_low)])
        density = areas / float(size) ** 2
        x_um = numpy.array(list(columns.keys())) * dbu + die.left * dbu
        y_um = numpy.array(list(lines.keys())) * dbu + die.bottom * dbu

        # The kit's own windows are a subset: a step of half a window from the
        # lower left corner, and one more row and column flush with the edges.
        def deck(points, length):
            chosen = [point for point in points if point % (size // 2) == 0 and point + size <= length]
            if length - size not in chosen:
                chosen.append(length - size)
            return [list(points).index(point) for point in chosen]

        deck_x, deck_y = deck(list(columns.keys()), die.width()), deck(list(lines.keys()), die.height())
        deck_density = density[numpy.ix_(deck_x, deck_y)]
        deck_low = numpy.unravel_index(numpy.argmin(deck_density), deck_density.shape)
        print(f"window_density: {name} the deck's {deck_density.size} windows, least {100 * deck_density.min():.2f}% "
              f"at ({x_um[deck_x[deck_low[0]]]:.2f}, {y_um[deck_y[deck_low[1]]]:.2f}), "
              f"greatest {100 * deck_density.max():.2f}%")

        low = numpy.unravel_index(numpy.argmin(density), density.shape)
        high = numpy.unravel_index(numpy.argmax(density), density.shape)
        below = int((density < least_limit).sum())
        above = int((density > most_limit).sum())
        result = "pass" if below == 0 and above == 0 else "FAIL"
        rows.append((name, least_rule, 100 * least_limit, most_rule, 100 * most_limit, density.size,
                     100 * density[low], x_um[low[0]], y_um[low[1]],
                     100 * density[high], x_um[high[0]], y_um[high[1]], below, above, result))
        print(f"window_density: {name} {density.size} windows, least {100 * density[low]:.2f}% at "
              f"({x_um[low[0]]:.2f}, {y_um[low[1]]:.2f}), greatest {100 * density[high]:.2f}% at "
              f"({x_um[high[0]]:.2f}, {y_um[high[1]]:.2f}), {time.time() - step:.0f} s")
        if result != "pass":
            print(f"window_density: FAIL {name} {below} windows under {least_rule} {100 * least_limit:.1f}%, "
                  f"{above} over {most_rule} {100 * most_limit:.1f}%, least window "
                  f"({x_um[low[0]]:.2f}, {y_um[low[1]]:.2f}) to ({x_um[low[0]] + size * dbu:.2f}, "
                  f"{y_um[low[1]] + size * dbu:.2f})")

    with open(args.out, "w") as out:
        out.write("layer,least_rule,least_limit_pct,greatest_rule,greatest_limit_pct,windows,least_pct,least_x_um,"
                  "least_y_um,greatest_pct,greatest_x_um,greatest_y_um,windows_under,windows_over,result\n")
        for row in rows:
            name, least_rule, least_limit, most_rule, most_limit, count = row[:6]
            low, low_x, low_y, high, high_x, high_y, below, above, result = row[6:]
            out.write(f"{name},{least_rule},{least_limit:.1f},{most_rule},{most_limit:.1f},{count},{low:.2f},"
                      f"{low_x:.2f},{low_y:.2f},{high:.2f},{high_x:.2f},{high_y:.2f},{below},{above},{result}\n")
        for error in errors:
            out.write(f"# FAIL {error}\n")
    for error in errors:
        print(f"window_density: FAIL {error}")
    failed = sum(1 for row in rows if row[-1] != "pass") + len(errors)
    print(f"window_density: {failed} of {len(LAYERS)} layers missed, steps of {args.tile_um} um, "
          f"{time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
