#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
OUTPUTS = ("rising_edge", "falling_edge")
CLOCK_TREE = ("min_clock_tree_path", "max_clock_tree_path")
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
TEMPLATE = "data_slew"


class Arc:
    """One timing group of a written model, with its place in the text."""

    def __init__(self, pin, start, end, text):
        self.pin = pin
        self.start = start
        self.end = end
        self.text = text
        self.related = attribute(text, "related_pin")
        self.timing_type = attribute(text, "timing_type")

    def key(self):
        return self.pin, self.related, self.timing_type

    def tables(self):
        """Each table's name, index and values, with the span of its text."""
        found = {}
        for match in re.finditer(r"(\w+)\((\w+)\) \{\n(.*?)\n\s*\}", self.text, re.S):
            body = match.group(3)
            index = re.search(r'index_1\("([^"]*)"\);', body)
            values = re.search(r'values\("([^"]*)"\);', body)
            if not values:
                raise ValueError(f"{self.pin} {self.timing_type}: {match.group(1)} has no values")
            found[match.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)),
                                     match.span())
        return found


def attribute(text, name):
    match = re.search(r'\b%s : "?([^";]+)"?;' % name, text)
    return match.group(1) if match else None


def numbers(text):
    return [float(number) for number in text.split(",")]


def listed(values):
    return ",".join(f"{value:.5f}" for value in values)


def arcs_of(source):
    """Every timing group in the text, in order, with the pin that holds it."""
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{$', source, re.M)]
    starts = [start for start, _ in pins]
    arcs = []
    for match in re.finditer(r"^(\s*)timing\(\) \{$", source, re.M):
        close = re.compile(r"^%s\}$" % match.group(1), re.M).search(source, match.end())
        if not close:
            raise ValueError(f"a timing group at offset {match.start()} is not closed")
        position = bisect.bisect_right(starts, match.start()) - 1
        if position < 0:
            raise ValueError(f"a timing group at offset {match.start()} is outside every pin")
        arcs.append(Arc(pins[position][1], match.start(), close.end(), source[match.start():close.end()]))
    return arcs


def pin_capacitance(source, pin):
    match = re.search(r'pin\("%s"\) \{\s*direction : \w+;\s*capacitance : ([0-9.eE+-]+);' % re.escape(pin), source)
    if not match:
        raise ValueError(f"{pin} has no capacitance")
    return float(match.group(1))


def interpolate(index, values, x):
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (x - x0) / (x1 - x0)


def read_figures(path):
    """The timing model session's figures with derates, in ns and pF. Each output has
    its figures without load and at each load of its table."""
    figures = {}
    with open(path, newline="") as text:
        for row in csv.DictReader(text):
            key = (row["port"], row["clock"], row["figure"], row["data_edge"])
            figures.setdefault(key, []).append((row["point"], float(row["load_pf"]), float(row["derated_ns"]),
                                                float(row["plain_ns"]) if row["plain_ns"] else None))
    if not figures:
        raise ValueError(f"{path} holds no figures")
    return figures


def check_table(arc, models, figures, factor, plain):
    """A setup or hold arc as tables over the data pin's slew."""
    check = CHECKS[arc.timing_type]
    text = arc.text
    for name, (_, values, span) in sorted(arc.tables().items(), key=lambda item: -item[1][2][0]):
        if name not in ("rise_constraint", "fall_constraint"):
            raise ValueError(f"{arc.pin} {arc.timing_type}: unexpected table {name}")
        signed_off = values[0]
        points = []
        for model in models:
            tables = model[arc.key()].tables()
            if name not in tables:
                raise ValueError(f"{arc.pin} {arc.timing_type}: {name} missing at one slew")
            points.append(tables[name][1][0])
        found = figures.get((arc.pin, arc.related, check, EDGES[name]), [])
        if len(found) != 1 or found[0][3] is None:
            raise ValueError(f"{arc.pin} {check} {EDGES[name]} from {arc.related} has no derate figure")
        if not plain:
            shift = found[0][2] - found[0][3]
            points = [point + shift + (factor - 1) * (point - signed_off) for point in points]
        table = f"{name}({TEMPLATE}) {{\n          values(\"{listed(points)}\");\n        }}"
        text = text[:span[0]] + table + text[span[1]:]
    return text


def output_table(arc, source, figures, bound, plain):
    """A clock-to-output arc moved to the derated earliest or latest arrival.

    The written table is the latest arrival without derates for a lumped load. It is
    moved to the session's derated arrival at each load that was timed, and the move is
    interpolated between those loads."""
    capacitance = pin_capacitance(source, arc.pin)
    text = arc.text
    for name, (index, values, span) in sorted(arc.tables().items(), key=lambda item: -item[1][2][0]):
        if name not in ("cell_rise", "cell_fall") or plain:
            continue
        if index is None or len(index) != len(values):
            raise ValueError(f"{arc.pin} {arc.timing_type}: {name} is not a table over the load")
        found = figures.get((arc.pin, arc.related, bound, EDGES[name]), [])
        loads = sorted((load + capacitance, derated) for _, load, derated, _ in found)
        if len(loads) < 2 or loads[0][0] != capacitance or len({load for load, _ in loads}) != len(loads):
            raise ValueError(f"{arc.pin} {EDGES[name]} from {arc.related} has no {bound} arrivals at "
                             f"distinct loads from none up")
        totals = [load for load, _ in loads]
        shifts = [derated - interpolate(index, values, load) for load, derated in loads]
        moved = [value + interpolate(totals, shifts, load) for load, value in zip(index, values)]
        body = text[span[0]:span[1]]
        body = re.sub(r'values\("[^"]*"\)', f'values("{listed(moved)}")', body)
        text = text[:span[0]] + body + text[span[1]:]
    return text


def clock_tree_table(arc, factor):
    def scale(match):
        return f'values("{listed(value * factor for value in numbers(match.group(1)))}")'
    return re.sub(r'values\("([^"]*)"\)', scale, arc.text)


def build(source, models, slews, figures, bound, early, late, plain_pin, library):
    arcs = arcs_of(source)
    pieces = []
    last = 0
    counts = {"checks": 0, "outputs": 0}
    for arc in arcs:
        plain = arc.pin == plain_pin
        if arc.timing_type in CHECKS:
            text = check_table(arc, models, figures, late if CHECKS[arc.timing_type] == "setup" else early, plain)
            counts["checks"] += 1
        elif arc.timing_type in OUTPUTS:
            text = output_table(arc, source, figures, bound, plain)
            counts["outputs"] += 1
        elif arc.timing_type in CLOCK_TREE:
            text = clock_tree_table(arc, early if arc.timing_type.startswith("min") else late)
        else:
            raise ValueError(f"{arc.pin}: timing_type {arc.timing_type} not known")
        pieces += [source[last:arc.start], text]
        last = arc.end
    pieces.append(source[last:])
    result = "".join(pieces)

    template = (f"  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                f"    index_1(\"{listed(slews)}\");\n  }}\n")
    first = result.find("  lu_table_template(")
    if first < 0:
        raise ValueError("the written model has no table template")
    result = result[:first] + template + result[first:]
    result, count = re.subn(r"^library \(([^)]+)\)", f"library ({library})", result, count=1, flags=re.M)
    if count != 1:
        raise ValueError("the written model has no library line")
    return result, counts


def merge(results, bound):
    """One model from the same model built on each extraction. Setup and hold take the
    greater requirement, clock to output the later (late model) or earlier (early model)
    arrival, and the clock tree paths the longer maximum and the shorter minimum."""
    base = results[0]
    arcs = arcs_of(base)
    others = [arcs_of(result) for result in results[1:]]
    for other in others:
        if [arc.key() for arc in other] != [arc.key() for arc in arcs]:
            raise ValueError("the extractions give models with different arcs")
    if len({strip_tables(result) for result in results}) != 1:
        raise ValueError("the extractions give models that differ outside their timing tables")
    pieces = []
    last = 0
    taken = [0] * len(results)
    for position, arc in enumerate(arcs):
        if arc.timing_type in OUTPUTS:
            pick = max if bound == "max" else min
        elif arc.timing_type == "min_clock_tree_path":
            pick = min
        else:
            pick = max
        text = arc.text
        tables = [arc.tables()] + [other[position].tables() for other in others]
        for name, (index, values, span) in sorted(tables[0].items(), key=lambda item: -item[1][2][0]):
            columns = []
            for found in tables:
                if name not in found or found[name][0] != index or len(found[name][1]) != len(values):
                    raise ValueError(f"{arc.pin} {arc.timing_type}: {name} differs in its index between extractions")
                columns.append(found[name][1])
            chosen = []
            for point in zip(*columns):
                source = point.index(pick(point))
                taken[source] += 1
                chosen.append(point[source])
            body = re.sub(r'values\("[^"]*"\)', f'values("{listed(chosen)}")', text[span[0]:span[1]])
            text = text[:span[0]] + body + text[span[1]:]
        pieces += [base[last:arc.start], text]
        last = arc.end
    pieces.append(base[last:])
    result = "".join(pieces)

    # A pin's capacitance holds its port net, which the fill grows. The late model gives
    # the top's drivers the greater load, the early model the smaller.
    pick = max if bound == "max" else min
    loads = [PIN_LOAD.findall(source) for source in results]
    if len({len(values) for values in loads}) != 1:
        raise ValueError("the extractions give models with different pin capacitances")
    chosen = iter(pick(point, key=float) for point in zip(*loads))
    result = PIN_LOAD.sub(lambda match: match.group(0).replace(match.group(1), next(chosen)), result)
    return result, taken


PIN_LOAD = re.compile(r"^\s*capacitance : ([0-9.]+);$", re.M)


def strip_tables(source):
    return PIN_LOAD.sub("capacitance", re.sub(r'values\("[^"]*"\)', "values()", source))


def main():
    parser = argparse.ArgumentParser(description="Make the early and late Liberty models of a corner from the "
                                                 "models that write_timing_model wrote at each data slew, "
                                                 "on one or more extractions.")
    parser.add_argument("--extraction", nargs="+", action="append", required=True,
                        metavar="WRITTEN DERATES SLEW_MODEL",
                        help="for each extraction: the model at the signed-off slews, its derate figures "
                             "(port,clock,figure,data_edge,point,load_pf,derated_ns,plain_ns) and one model "
                             "per data slew, in order")
    parser.add_argument("--slews", nargs="+", type=float, required=True, help="data slews in ns")
    parser.add_argument("--early-derate", type=float, required=True)
    parser.add_argument("--late-derate", type=float, required=True)
    parser.add_argument("--library", required=True, help="name of the late library")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--without-derate", default="", help="a pin whose arcs keep no derate (fault runs)")
    args = parser.parse_args()

    if args.slews != sorted(args.slews) or len(args.slews) < 2 or \
            any(len(extraction) != len(args.slews) + 2 for extraction in args.extraction):
        print("liberty_tables: the slews must rise and match each extraction's models one to one")
        return 1
    try:
        inputs = []
        for written, derates, *slew_models in args.extraction:
            with open(written) as text:
                source = text.read()
            models = []
            for path in slew_models:
                with open(path) as text:
                    models.append({arc.key(): arc for arc in arcs_of(text.read())})
            inputs.append((source, models, read_figures(derates)))
        for bound, path, library in (("max", args.late, args.library), ("min", args.early, args.library + "_early")):
            results = []
            for source, models, figures in inputs:
                result, counts = build(source, models, args.slews, figures, bound, args.early_derate,
                                       args.late_derate, args.without_derate, library)
                results.append(result)
            result, taken = merge(results, bound)
            with open(path, "w") as text:
                text.write(result)
            if len(results) > 1:
                print(f"liberty_tables: {library}: table points taken from each extraction in turn: "
                      + ", ".join(str(count) for count in taken))
    except (OSError, KeyError, ValueError) as error:
        print(f"liberty_tables: {args.extraction[0][0]}: {type(error).__name__}: {error}")
        return 1
    print(f"liberty_tables: {counts['checks']} setup and hold arcs over {len(args.slews)} slews, "
          f"{counts['outputs']} clock-to-output arcs early and late from {len(inputs)} extractions"
          + (f", {args.without_derate} without derates" if args.without_derate else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
