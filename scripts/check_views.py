#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

CELL = "pn_tracker"
CORNERS = {                                  # Liberty corner: (volts, degrees C)
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.20, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}
SPEF_CORNERS = ["slow", "typ", "fast"]
CLOCKS = ["clk_core", "clk_reg"]
CHECK_TYPES = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
OUTPUT_TYPES = ("rising_edge", "falling_edge")


class Report:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


def expected_files():
    names = ["pn_tracker.gds", "pn_tracker.v", "pn_tracker.pg.v", "pn_tracker.lef",
             "pn_tracker_func.sdc", "pn_tracker_shift.sdc", "pin_order.cfg", "views.txt"]
    names += [f"pn_tracker_{corner}.spef" for corner in SPEF_CORNERS]
    names += [f"pn_tracker_{corner}.lib" for corner in CORNERS]
    return names


def expand(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


# VERILOG
def verilog_ports(path):
    with open(path) as text:
        source = text.read()
    start = re.search(rf"^\s*module\s+{CELL}\b", source, re.M)
    if not start:
        raise ValueError(f"{path}: no module {CELL}")
    end = source.find("endmodule", start.end())
    if end < 0:
        raise ValueError(f"{path}: module {CELL} has no endmodule")
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(source, start.end(), end):
        for name in (part.strip() for part in match.group(4).split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ValueError(f"{path}: unexpected port name {name!r}")
            if match.group(2) is None:
                ports.add(name)
            else:
                ports.update(expand(f"{name}[{match.group(2)}:{match.group(3)}]"))
    if not ports:
        raise ValueError(f"{path}: module {CELL} declares no ports")
    return ports


# LEF
def lef_pins(path):
    tokens = []
    with open(path) as text:
        for line in text:
            tokens += line.split("#", 1)[0].replace(";", " ; ").split()
    pins = {}
    position = 0
    macro_found = False
    while position < len(tokens):
        if tokens[position] == "MACRO" and tokens[position + 1] == CELL:
            macro_found = True
            position += 2
            break
        position += 1
    if not macro_found:
        raise ValueError(f"{path}: no MACRO {CELL}")
    pin = None
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and tokens[position + 1] == CELL:
            return pins
        if token == "PIN":
            pin = tokens[position + 1]
            if pin in pins:
                raise ValueError(f"{path}: pin {pin} appears twice")
            pins[pin] = {"use": None, "layers": set(), "rects": 0}
            position += 2
            continue
        if pin is not None:
            if token == "END" and tokens[position + 1] == pin:
                pin = None
                position += 2
                continue
            if token == "USE":
                pins[pin]["use"] = tokens[position + 1]
            elif token == "LAYER":
                pins[pin]["layers"].add(tokens[position + 1])
            elif token == "RECT":
                pins[pin]["rects"] += 1
        position += 1
    raise ValueError(f"{path}: MACRO {CELL} has no END")


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S).replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')
    tokens = []
    position = 0
    while position < len(source):
        match = pattern.match(source, position)
        if not match or match.end() == position:
            if source[position:].strip() == "":
                break
            raise ValueError(f"{path}: cannot read {source[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)[1:-1]))
        elif match.group(2) is not None:
            tokens.append(("mark", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("word", match.group(3)))
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: ends early")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ValueError(f"{path}: expected {value or kind}, found {token[1]!r} at token {position}")
        position += 1
        return token

    def peek(value):
        return position < len(tokens) and tokens[position] == ("mark", value)

    def statements(group):
        while not peek("}"):
            name = take("word")[1]
            if peek(":"):
                take("mark", ":")
                token = take()
                if token[0] == "mark":
                    raise ValueError(f"{path}: attribute {name} has no value")
                group.attributes[name] = token[1]
                if peek(";"):
                    take("mark", ";")
                continue
            take("mark", "(")
            args = []
            while not peek(")"):
                token = take()
                if token[0] == "mark" and token[1] != ",":
                    raise ValueError(f"{path}: unexpected {token[1]!r} in the arguments of {name}")
                if token[1] != ",":
                    args.append(token[1])
            take("mark", ")")
            if peek("{"):
                take("mark", "{")
                child = Group(name, args)
                statements(child)
                take("mark", "}")
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, args)
                if peek(";"):
                    take("mark", ";")

    if take("word")[1] != "library":
        raise ValueError(f"{path}: does not start with a library group")
    take("mark", "(")
    library = Group("library", [take()[1]])
    take("mark", ")")
    take("mark", "{")
    statements(library)
    take("mark", "}")
    if position != len(tokens):
        raise ValueError(f"{path}: text after the library group")
    return library


def liberty_cell(path):
    library = parse_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args == [CELL]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {CELL}")
    cell = cells[0]
    bus_types = {group.args[0]: group for group in library.find("type")}
    pins = {}
    for group in cell.groups:
        if group.kind in ("pin", "pg_pin"):
            for name in group.args:
                for bit in expand(name):
                    pins[bit] = group.find("timing")
        elif group.kind == "bus":
            members = group.find("pin")
            if members:
                for member in members:
                    for name in member.args:
                        for bit in expand(name):
                            pins[bit] = member.find("timing") + group.find("timing")
            else:
                bus_type = bus_types[group.attributes["bus_type"]]
                base = group.args[0]
                for bit in expand(f"{base}[{bus_type.attributes['bit_from']}:{bus_type.attributes['bit_to']}]"):
                    pins[bit] = group.find("timing")
    return library, pins


def arc_values(timing):
    values = []
    for kind in ("cell_rise", "cell_fall"):
        for table in timing.find(kind):
            for row in table.attributes.get("values", []):
                values += [float(number) for number in row.split(",")]
    return values


def output_delays(pins):
    delays = {}
    for pin, timings in pins.items():
        for timing in timings:
            if timing.attributes.get("timing_type") in OUTPUT_TYPES:
                values = arc_values(timing)
                if values:
                    delays[(pin, timing.attributes.get("related_pin"))] = sum(values) / len(values)
    return delays


# CHECKS
def check_liberty(report, path, corner, lef_names):
    library, pins = liberty_cell(path)
    name = os.path.basename(path)
    report.check(set(pins) == lef_names,
                 f"{name}: pins differ from the LEF, only in Liberty {sorted(set(pins) - lef_names)[:5]}, "
                 f"only in LEF {sorted(lef_names - set(pins))[:5]}")
    for check, types in CHECK_TYPES.items():
        for clock in CLOCKS:
            count = sum(1 for timings in pins.values() for timing in timings
                        if timing.attributes.get("timing_type") in types
                        and timing.attributes.get("related_pin") == clock)
            report.check(count > 0, f"{name}: no {check} arc related to {clock}")
    volts, degrees = CORNERS[corner]
    report.check(float(library.attributes.get("nom_voltage", "nan")) == volts
                 and float(library.attributes.get("nom_temperature", "nan")) == degrees,
                 f"{name}: nominal {library.attributes.get('nom_voltage')} V, "
                 f"{library.attributes.get('nom_temperature')} C, not those of {corner}")
    return output_delays(pins)


def check_corner_order(report, delays):
    slow, typ, fast = (delays[corner] for corner in CORNERS)
    report.check(slow and set(slow) == set(typ) == set(fast),
                 "the timing models have different clock-to-output arcs")
    out_of_order = [arc for arc in slow if arc in typ and arc in fast
                    and not fast[arc] < typ[arc] < slow[arc]]
    report.check(not out_of_order, f"{len(out_of_order)} clock-to-output arcs not faster at fast "
                 f"than at typical than at slow, e.g. {out_of_order[:3]}")


def check_lef_layers(report, odb_path, pins):
    if not os.path.isfile(odb_path):
        raise FileNotFoundError(odb_path)
    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None:
        raise OSError(f"cannot read {odb_path}")
    block = db.getChip().getBlock()
    placed = {}
    for bterm in block.getBTerms():
        layers = set()
        for bpin in bterm.getBPins():
            layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
        placed[bterm.getName()] = layers
    report.check(set(placed) == set(pins), "the LEF's pins are not the database's")
    wrong = [f"{name} LEF {sorted(pins[name]['layers'])} placed {sorted(layers)}"
             for name, layers in sorted(placed.items()) if name in pins and pins[name]["layers"] != layers]
    report.check(not wrong, f"{len(wrong)} LEF pins not on their placed layers, e.g. {wrong[:3]}")


def check_manifest(report, views, names):
    sizes = {}
    settings = {}
    with open(os.path.join(views, "views.txt")) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] in names:
                sizes[words[0]] = int(words[1])
            elif len(words) == 2:
                settings[words[0]] = words[1]
    for key in ("variant", "results", "commit"):
        report.check(key in settings, f"views.txt: no {key}")
    listed = [name for name in names if name != "views.txt"]
    wrong = [name for name in listed
             if sizes.get(name) != os.path.getsize(os.path.join(views, name))]
    report.check(not wrong, f"views.txt: sizes missing or stale for {wrong}")


def run(args):
    report = Report()
    names = expected_files()
    for name in names:
        path = os.path.join(args.views, name)
        report.check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{name}: missing or empty")
    if report.failures:
        return report

    def view(name):
        return os.path.join(args.views, name)

    ports = verilog_ports(view("pn_tracker.v"))
    supplies = verilog_ports(view("pn_tracker.pg.v")) - ports
    report.check(supplies, "pn_tracker.pg.v: no supply ports")
    pins = lef_pins(view("pn_tracker.lef"))
    lef_names = set(pins)
    report.check(lef_names - supplies == ports,
                 f"LEF pins differ from pn_tracker.v, only in LEF {sorted(lef_names - supplies - ports)[:5]}, "
                 f"only in the netlist {sorted(ports - lef_names)[:5]}")
    wrong_use = [name for name in supplies if pins.get(name, {}).get("use") not in ("POWER", "GROUND")]
    report.check(not wrong_use, f"supply pins missing from the LEF or not POWER or GROUND: {wrong_use}")
    no_shape = [name for name, pin in pins.items() if not pin["layers"] or not pin["rects"]]
    report.check(not no_shape, f"LEF pins without a shape: {no_shape[:5]}")
    check_lef_layers(report, args.odb, pins)

    for corner in SPEF_CORNERS:
        with open(view(f"pn_tracker_{corner}.spef")) as text:
            head = [text.readline() for _ in range(2)]
        report.check(head[0].startswith("*SPEF") and head[1].split()[-1:] == [f'"{CELL}"'],
                     f"pn_tracker_{corner}.spef: no SPEF header for {CELL}")

    delays = {}
    for corner in CORNERS:
        delays[corner] = check_liberty(report, view(f"pn_tracker_{corner}.lib"), corner, lef_names)
    check_corner_order(report, delays)
    check_manifest(report, args.views, names)
    return report


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of pn_tracker.")
    parser.add_argument("--views", required=True, help="the variant's views folder")
    parser.add_argument("--odb", required=True, help="the database that the views were written from")
    args = parser.parse_args()

    # The odb module lives in OpenROAD's own Python.
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("check_views: FAIL, openroad not found")
            return 2
        command = [openroad, "-python", "-exit", "-no_splash", "-no_init",
                   os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.run(command).returncode

    try:
        report = run(args)
    except Exception as error:
        print(f"check_views: FAIL, could not run: {type(error).__name__}: {error}")
        return 2
    for message in report.failures:
        print(f"FAIL {message}")
    verdict = "PASS" if not report.failures else "FAIL"
    print(f"check_views: {verdict}, {report.passed} passed, {len(report.failures)} failed ({args.views})")
    return 0 if not report.failures else 1


if __name__ == "__main__":
    sys.exit(main())
