#!/usr/bin/env python3
import argparse
import bisect
import csv
import fnmatch
import os
import sys

from check_views import CELL, liberty_cell

CHECK_TYPES = {                              # (check, clock edge): Liberty timing_type
    ("setup", "rise"): "setup_rising",
    ("setup", "fall"): "setup_falling",
    ("hold", "rise"): "hold_rising",
    ("hold", "fall"): "hold_falling",
    ("clock_to_output", "rise"): "rising_edge",
    ("clock_to_output", "fall"): "falling_edge",
}
TABLES = {                                   # (check, data edge): Liberty table
    ("setup", "rise"): "rise_constraint",
    ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint",
    ("hold", "fall"): "fall_constraint",
    ("clock_to_output", "rise"): "cell_rise",
    ("clock_to_output", "fall"): "cell_fall",
}
TIME_UNITS = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1}
LOAD_UNITS = {"pf": 1.0, "ff": 1e-3}

REQUIRED_MODE = "func"                       # gives every boundary port its figures


class Model:
    def __init__(self, path):
        self.path = path
        self.library, self.pins = liberty_cell(path)
        self.time_scale = self.time_unit()
        self.load_scale = self.load_unit()
        self.templates = {group.args[0]: group for group in self.library.find("lu_table_template")}
        self.capacitance = self.pin_capacitance()
        arcs = sum(len(timings) for timings in self.pins.values())
        if arcs == 0:
            raise ValueError(f"{path}: cell {CELL} has no timing arcs")

    def time_unit(self):
        unit = self.library.attributes.get("time_unit", "").replace(" ", "").lower()
        if unit not in TIME_UNITS:
            raise ValueError(f"{self.path}: time_unit {unit!r} not known")
        return TIME_UNITS[unit]

    def load_unit(self):
        unit = self.library.attributes.get("capacitive_load_unit")
        if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in LOAD_UNITS:
            raise ValueError(f"{self.path}: capacitive_load_unit {unit!r} not known")
        return float(unit[0]) * LOAD_UNITS[unit[1].lower()]

    def pin_capacitance(self):
        values = {}
        cell = [group for group in self.library.find("cell") if group.args == [CELL]][0]
        stack = [cell]
        while stack:
            group = stack.pop()
            if group.kind == "pin" and "capacitance" in group.attributes:
                for name in group.args:
                    values[name] = float(group.attributes["capacitance"]) * self.load_scale
            stack += group.groups
        return values

    def arcs(self, port, clock, timing_type):
        return [timing for timing in self.pins.get(port, [])
                if timing.attributes.get("related_pin") == clock
                and timing.attributes.get("timing_type") == timing_type]

    def table(self, port, row):
        """The one table of the model that gives a reference figure."""
        check, clock = row["check"], row["clock"]
        timing_type = CHECK_TYPES[(check, row["clock_edge"])]
        arcs = self.arcs(port, clock, timing_type)
        if len(arcs) != 1:
            return None, f"{len(arcs)} {timing_type} arcs from {clock}"
        tables = arcs[0].find(TABLES[(check, row["data_edge"])])
        if len(tables) != 1:
            return None, f"{len(tables)} {TABLES[(check, row['data_edge'])]} tables in {timing_type}"
        return tables[0], None

    def value(self, port, table, row):
        # A clock-to-output table counts the pin's own capacitance into the load, as
        # OpenSTA does when it times a model's output at the top.
        check = row["check"]
        point = {
            "total_output_net_capacitance": float(row["load_pf"]) + self.capacitance.get(port, 0.0),
            "input_net_transition": float(row["clock_slew_ns"] if check == "clock_to_output"
                                          else row["data_slew_ns"]),
            "related_pin_transition": float(row["clock_slew_ns"]),
            "constrained_pin_transition": float(row["data_slew_ns"]),
        }
        return self.lookup(table, point) * self.time_scale

    def index(self, table):
        """The table's one index, or None for a scalar."""
        template = table.args[0] if table.args else ""
        if template == "scalar":
            return None
        if template not in self.templates:
            raise ValueError(f"{self.path}: template {template!r} not defined")
        if self.templates[template].attributes.get("variable_2") is not None:
            raise ValueError(f"{self.path}: template {template!r} has two axes")
        index = table.attributes.get("index_1") or self.templates[template].attributes.get("index_1")
        if not isinstance(index, list) or len(index) != 1:
            raise ValueError(f"{self.path}: {table.kind} has no index_1")
        return [float(number) for number in index[0].split(",")]

    def lookup(self, table, point):
        template = table.args[0] if table.args else ""
        values = table.attributes.get("values")
        if not isinstance(values, list) or not values:
            raise ValueError(f"{self.path}: a {table.kind} table has no values")
        rows = [[float(number) for number in row.split(",") if number.strip()] for row in values]
        if template == "scalar":
            if len(rows) != 1 or len(rows[0]) != 1:
                raise ValueError(f"{self.path}: a scalar {table.kind} table holds {rows}")
            return rows[0][0]
        if template not in self.templates:
            raise ValueError(f"{self.path}: template {template!r} not defined")
        axes = []
        for number in (1, 2):
            variable = self.templates[template].attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = table.attributes.get(f"index_{number}") or self.templates[template].attributes.get(f"index_{number}")
            if not isinstance(index, list) or len(index) != 1:
                raise ValueError(f"{self.path}: {table.kind} has no index_{number}")
            if variable not in point:
                raise ValueError(f"{self.path}: {table.kind} varies with {variable}, which the check cannot place")
            axes.append(([float(number) for number in index[0].split(",")], point[variable]))
        if len(axes) == 1:
            if len(rows) != 1 or len(rows[0]) != len(axes[0][0]):
                raise ValueError(f"{self.path}: {table.kind} has {len(rows)}x{len(rows[0])} values "
                                 f"for {len(axes[0][0])} indices")
            return interpolate(axes[0][0], rows[0], axes[0][1])
        if len(axes) == 2:
            if len(rows) != len(axes[0][0]) or any(len(row) != len(axes[1][0]) for row in rows):
                raise ValueError(f"{self.path}: {table.kind} values do not match its indices")
            column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
            return interpolate(axes[0][0], column, axes[0][1])
        raise ValueError(f"{self.path}: {table.kind} has {len(axes)} axes")


def interpolate(index, values, x):
    """Linear in each segment, extended from the end segments, as STA tools do."""
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (x - x0) / (x1 - x0)


def read_reference(path):
    with open(path, newline="") as text:
        rows = list(csv.DictReader(text))
    needed = {"mode", "corner", "port", "check", "clock", "clock_edge", "data_edge", "bound", "point",
              "value_ns", "data_slew_ns", "clock_slew_ns", "load_pf"}
    if not rows or not needed <= set(rows[0]):
        raise ValueError(f"{path}: no figures, or columns missing ({sorted(needed - set(rows[0] if rows else {}))})")
    return rows


def port_pairs(text):
    words = text.split()
    if not words or len(words) % 2:
        raise ValueError(f"ports {text!r} are not pairs of a pattern and a clock")
    return list(zip(words[0::2], words[1::2]))


def boundary_ports(model, inputs, outputs):
    ports = {}
    for patterns, checks in ((inputs, ("setup", "hold")), (outputs, ("clock_to_output",))):
        for pattern, clock in patterns:
            # Brackets name a bus bit, and only * is a wildcard.
            names = [name for name in model.pins
                     if name == pattern or ("*" in pattern and fnmatch.fnmatchcase(name, pattern))]
            if not names:
                raise ValueError(f"{model.path}: no pin matches {pattern}")
            for name in names:
                ports[name] = (clock, checks)
    return ports


def point_key(row):
    """A reference figure's place, the same in every extraction. The signed-off slews
    follow the extraction, so a signed-off point is named by its point alone."""
    slew = f"{float(row['data_slew_ns']):.5f}" if row["point"] == "slew" else ""
    return (row["port"], row["check"], row["clock"], row["clock_edge"], row["data_edge"], row["bound"],
            row["point"], slew, f"{float(row['load_pf']):.5f}")


def bounding_rows(reference_paths, failures, notes):
    """The figures that the models must give: of the extractions' figures at each point,
    the greater setup and hold requirement and latest arrival, and the earliest arrival."""
    extractions = [read_reference(path) for path in reference_paths]
    mode, corner = extractions[0][0]["mode"], extractions[0][0]["corner"]
    label = f"{mode} {corner}"
    points = []
    for path, rows in zip(reference_paths, extractions):
        if any(row["mode"] != mode or row["corner"] != corner for row in rows):
            raise ValueError(f"{path}: figures of another mode or corner than {label}")
        found = {}
        for row in rows:
            if point_key(row) in found:
                raise ValueError(f"{path}: two figures at {' '.join(point_key(row))}")
            found[point_key(row)] = row
        points.append(found)
    chosen = []
    taken = [0] * len(points)
    spread = {}
    for key, row in points[0].items():
        candidates = [found.get(key) for found in points]
        if None in candidates:
            failures.append(f"{label}: {' '.join(key)} is not timed in every extraction")
            continue
        values = [float(candidate["value_ns"]) for candidate in candidates]
        pick = min if row["check"] == "clock_to_output" and row["bound"] == "min" else max
        source = values.index(pick(values))
        taken[source] += 1
        chosen.append(candidates[source])
        difference = max(values) - min(values)
        if difference > spread.get(row["check"], (0.0, ""))[0]:
            spread[row["check"]] = (difference, f"{row['port']} {row['data_edge']} {row['bound']} at {row['point']}")
    for found in points[1:]:
        for key in set(found) - set(points[0]):
            failures.append(f"{label}: {' '.join(key)} is not timed in every extraction")
    if len(points) > 1:
        notes.append(f"{label}: reference figures taken from each extraction in turn: "
                     + ", ".join(str(count) for count in taken))
        for check, (difference, where) in sorted(spread.items()):
            notes.append(f"{label}: greatest {check} difference between the extractions {difference * 1000:.1f} ps "
                         f"({where})")
    return chosen


def compare(late_path, early_path, reference_paths, args, failures, notes):
    models = {"max": Model(late_path), "min": Model(early_path)}
    rows = bounding_rows(reference_paths, failures, notes)
    if not rows:
        raise ValueError(f"no reference figures in {', '.join(reference_paths)}")
    mode, corner = rows[0]["mode"], rows[0]["corner"]
    label = f"{mode} {corner}"
    for path, suffix in ((late_path, ""), (early_path, "_early")):
        if not os.path.basename(path).endswith(f"_{mode}_{corner}{suffix}.lib"):
            failures.append(f"{label}: the figures are not those of {path}")
    ports = boundary_ports(models["max"], port_pairs(args.inputs), port_pairs(args.outputs))
    compared = {}                  # (library, port, check, clock edge, data edge): points compared
    worst = {}
    beyond = 0
    for row in rows:
        port = row["port"]
        if port not in ports:
            continue
        clock, checks = ports[port]
        if row["clock"] != clock or row["check"] not in checks:
            failures.append(f"{label}: {port} {row['check']} from {row['clock']} in the reference, "
                            f"expected {'/'.join(checks)} from {clock}")
            continue
        kind = row["check"]
        # Setup and hold are the same in both libraries, clock to output is early or late.
        bounds = [row["bound"]] if kind == "clock_to_output" else ["max", "min"]
        reference = float(row["value_ns"])
        limit = max(args.tolerance_ps / 1000.0, args.tolerance_pct / 100.0 * abs(reference))
        for bound in bounds:
            model = models[bound]
            library = "late" if bound == "max" else "early"
            table, problem = model.table(port, row)
            if table is None:
                failures.append(f"{label}: {port} {kind} {row['data_edge']}: the {library} model has {problem}")
                continue
            index = model.index(table)
            if index is None:
                failures.append(f"{label}: {port} {kind} {row['data_edge']}: the {library} model has a scalar")
                continue
            if kind == "clock_to_output" and float(row["load_pf"]) > index[-1] + 1e-6:
                beyond += 1
                continue
            value = model.value(port, table, row)
            error = value - reference
            key = (library, port, kind, row["clock_edge"], row["data_edge"])
            compared.setdefault(key, []).append((row, index))
            where = f"{port} {row['data_edge']} {library} at {row['point']}"
            if abs(error) > abs(worst.get(kind, (0.0, ""))[0]):
                worst[kind] = (error, where)
            if abs(error) > limit:
                failures.append(f"{label}: {port} {kind} {row['clock']} {row['clock_edge']} data {row['data_edge']}, "
                                f"{library} at {row['point']} (slew {float(row['data_slew_ns']):.4f} ns, "
                                f"load {float(row['load_pf']):.4f} pF): model {value:.4f} ns, reference "
                                f"{reference:.4f} ns, off by {error * 1000:+.1f} ps (limit {limit * 1000:.1f} ps)")

    # Each compared table at its least and greatest index and at the signed-off point. An output
    # load cannot fall below the pin's own capacitance, so no load stands for the least index.
    for key, points in compared.items():
        kind = key[2]
        index = points[0][1]
        if kind == "clock_to_output":
            loads = [float(row["load_pf"]) for row, _ in points]
            corners = {"no load": any(load == 0.0 for load in loads),
                       "greatest index": any(abs(load - index[-1]) < 1e-6 for load in loads)}
        else:
            slews = [float(row["data_slew_ns"]) for row, _ in points]
            corners = {"least index": any(abs(slew - index[0]) < 1e-5 for slew in slews),
                       "greatest index": any(abs(slew - index[-1]) < 1e-5 for slew in slews)}
        corners["signed-off point"] = any(row["point"] == "signoff" for row, _ in points)
        for name, found in corners.items():
            if not found:
                failures.append(f"{label}: {' '.join(key[1:])} in the {key[0]} model is not compared "
                                f"at its {name}")

    # Every model arc on the boundary ports has its reference figures.
    for library, bound in (("late", "max"), ("early", "min")):
        for port, (clock, checks) in ports.items():
            for check in checks:
                for clock_edge in ("rise", "fall"):
                    for arc in models[bound].arcs(port, clock, CHECK_TYPES[(check, clock_edge)]):
                        for data_edge in ("rise", "fall"):
                            if arc.find(TABLES[(check, data_edge)]) and \
                                    (library, port, check, clock_edge, data_edge) not in compared:
                                failures.append(f"{label}: {port} {check} {data_edge} is in the {library} "
                                                f"model but has no reference figure")

    # The main mode must give every boundary port its figures.
    if mode == REQUIRED_MODE:
        for port, (clock, checks) in ports.items():
            for check in checks:
                if not any(key[1] == port and key[2] == check for key in compared):
                    failures.append(f"{label}: {port} has no {check} arc compared")
    if not compared:
        failures.append(f"{label}: no arc compared")
    for kind in ("setup", "hold", "clock_to_output"):
        arcs = sum(1 for key in compared if key[2] == kind)
        points = sum(len(points) for key, points in compared.items() if key[2] == kind)
        if kind in worst:
            error, where = worst[kind]
            notes.append(f"{label}: {arcs} {kind} tables at {points} points, worst {error * 1000:+.1f} ps ({where})")
        else:
            notes.append(f"{label}: no {kind} arcs on the boundary ports")
    if beyond:
        notes.append(f"{label}: {beyond} clock-to-output figures beyond their table's greatest load not compared")
    return sum(len(points) for points in compared.values())


def main():
    parser = argparse.ArgumentParser(description="Hold the Liberty models to the block's boundary timing.")
    parser.add_argument("--set", nargs="+", action="append", required=True, metavar="LATE EARLY REFERENCE",
                        help="the late and early models of a mode and corner, and its boundary figures "
                             "of each extraction")
    parser.add_argument("--inputs", required=True, help="pairs of an input pattern and its clock")
    parser.add_argument("--outputs", required=True, help="pairs of an output pattern and its clock")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    args = parser.parse_args()

    failures = []
    notes = []
    compared = 0
    try:
        for late_path, early_path, *reference_paths in args.set:
            if not reference_paths:
                raise ValueError(f"{late_path}: no boundary figures given")
            for path in [late_path, early_path] + reference_paths:
                if not os.path.isfile(path):
                    raise FileNotFoundError(path)
            compared += compare(late_path, early_path, reference_paths, args, failures, notes)
    except Exception as error:
        print(f"check_liberty: FAIL, could not run: {type(error).__name__}: {error}")
        return 2
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"check_liberty: {verdict}, {compared} figures compared within {args.tolerance_ps:g} ps or "
          f"{args.tolerance_pct:g}%, {len(failures)} failed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
