#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FIELDS = ("arrival", "required", "slack")
CONSTRAINT = {"input": "arrival", "output": "required"}     # the figure that the budget alone sets
UNCONSTRAINED_NS = 1e6
FORBIDDEN = {"source", "include", "read_sdc", "load", "package", "exec", "open", "cd"}
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::", "/opt/signoff")
BUDGET = re.compile(r"set_(input|output)_delay .*\[get_ports \{(.+)\}\]$")


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)


def statements(path):
    """(line number, words) of each command, split at semicolons outside comments."""
    found = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            for part in line.split(";"):
                part = part.strip()
                if part.startswith("#"):
                    break
                if part:
                    found.append((number, part.split()))
    return found


def scan_sdcs(report, views):
    paths = sorted(glob.glob(os.path.join(views, "*.sdc")))
    if not paths:
        report.fail(f"{views}: no SDC")
    for path in paths:
        name = os.path.basename(path)
        with open(path) as text:
            body = text.read()
        for word in HELPER_WORDS:
            if word in body:
                report.fail(f"{name}: mentions {word}")
        for number, words in statements(path):
            if words[0] in FORBIDDEN:
                report.fail(f"{name}:{number}: '{' '.join(words)}' reads or runs a file outside the SDC")
    return len(paths)


def read_figures(report, path, label):
    """{(port, transition, limit): (direction, [arrival, required, slack])} and the other lines."""
    figures = {}
    other = {"opened": [], "helper": [], "error": []}
    ended = None
    if not os.path.isfile(path):
        report.fail(f"{label}: {path} is missing")
        return figures, other
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 8 and fields[3] in ("rise", "fall") and fields[4] in ("max", "min"):
                try:
                    values = [None if value == "none" else float(value) for value in fields[5:]]
                except ValueError:
                    report.fail(f"{label}: unparsed line {line.strip()!r}")
                    continue
                figures[(fields[1], fields[3], fields[4])] = (fields[2], values)
            elif fields[0] in other and len(fields) == 2:
                other[fields[0]].append(fields[1])
            elif fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                ended = int(fields[1])
            else:
                report.fail(f"{label}: unparsed line {line.strip()!r}")
    if ended is None or ended * 4 != len(figures):
        report.fail(f"{label}: {path} is incomplete ({len(figures)} figures, end line {ended})")
    return figures, other


def budget_ports(report, path, label):
    ports = set()
    if not os.path.isfile(path):
        report.fail(f"{label}: {path} is missing")
        return ports
    with open(path) as text:
        for line in text:
            match = BUDGET.match(line.strip())
            if match:
                ports.add(match.group(2))
    if not ports:
        report.fail(f"{label}: no port budget in {path}")
    return ports


def compare(report, label, reference, other, fields_of, tolerance_ps, budgets):
    """The largest difference in ps and where it is; every figure must agree within the tolerance."""
    worst = (0.0, None)
    compared = set()
    if set(reference) != set(other):
        report.fail(f"{label}: ports differ, {len(set(reference) ^ set(other))} figures on one side only")
    for key in sorted(set(reference) & set(other)):
        direction, values = reference[key]
        for field in fields_of(direction):
            index = FIELDS.index(field)
            expected, found = values[index], other[key][1][index]
            if key[0] in budgets and field == CONSTRAINT.get(direction) and (expected is None or found is None):
                report.fail(f"{label}: {key[0]} {key[1]} {key[2]} has no {field} (reference {expected}, views {found})")
                continue
            if expected is None or found is None:
                if expected is not found:
                    report.fail(f"{label}: {key[0]} {key[1]} {key[2]} {field} reference {expected}, views {found}")
                continue
            if abs(expected) > UNCONSTRAINED_NS or abs(found) > UNCONSTRAINED_NS:
                if (abs(expected) > UNCONSTRAINED_NS) != (abs(found) > UNCONSTRAINED_NS):
                    report.fail(f"{label}: {key[0]} {key[1]} {key[2]} {field} constrained on one side only")
                continue
            difference = abs(expected - found) * 1000
            compared.add(key[0])
            if difference > worst[0] or worst[1] is None:
                worst = (difference, f"{key[0]} {key[1]} {key[2]} {field}")
            if difference > tolerance_ps:
                report.fail(f"{label}: {key[0]} {key[1]} {key[2]} {field} {found:.4f} ns, "
                            f"reference {expected:.4f} ns, {difference:.2f} ps apart")
    return compared, worst


def check_session(report, label, other, views):
    if other["helper"] != ["0"]:
        report.fail(f"{label}: the sign-off helper was visible to the session ({other['helper']})")
    for message in other["error"]:
        report.fail(f"{label}: the session could not read the SDCs: {message}")
    root = os.path.realpath(views)
    for path in other["opened"]:
        if os.path.realpath(os.path.dirname(path)) != root:
            report.fail(f"{label}: the SDCs opened {path}, outside the views")


def main():
    parser = argparse.ArgumentParser(description="Hold the views' SDCs to the flow's SDCs with the helper.")
    parser.add_argument("--views", required=True, help="the folder of the SDCs under check")
    parser.add_argument("--case", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "REFERENCE", "PLAIN", "DATABASE"),
                        help="the figures of the flow's SDC, of the views alone and of the views' SDCs on the database")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    report = Report()
    try:
        files = scan_sdcs(report, args.views)
        total = set()
        worst_all = (0.0, None)
        for mode, corner, reference_path, plain_path, database_path in args.case:
            label = f"{mode} {corner}"
            reference, _ = read_figures(report, reference_path + ".ports", f"{label} reference")
            budgets = budget_ports(report, reference_path + ".sdc", label)
            plain, plain_other = read_figures(report, plain_path, f"{label} views")
            database, database_other = read_figures(report, database_path, f"{label} database")
            check_session(report, f"{label} views", plain_other, args.views)
            check_session(report, f"{label} database", database_other, args.views)
            if not reference:
                report.fail(f"{label}: no reference figures")
                continue
            ports, worst = compare(report, f"{label} views", reference, plain,
                                   lambda direction: [CONSTRAINT[direction]] if direction in CONSTRAINT else [],
                                   args.tolerance_ps, budgets)
            missing = budgets - ports
            if missing:
                report.fail(f"{label}: budgets without a compared figure on {sorted(missing)[:5]}")
            slack_gap = max(((abs(values[2] - plain[key][1][2]) * 1000, key[0]) for key, (_, values) in reference.items()
                             if key in plain and values[2] is not None and plain[key][1][2] is not None
                             and abs(values[2]) < UNCONSTRAINED_NS), default=(0.0, None))
            if slack_gap[0] > args.tolerance_ps:
                report.fail(f"{label}: slack of the views alone {slack_gap[0]:.1f} ps from the flow's on {slack_gap[1]}")
            _, worst_database = compare(report, f"{label} database", reference, database,
                                        lambda direction: FIELDS, args.tolerance_ps, budgets)
            print(f"{label}: {len(ports)} ports, constraints of the views alone within {worst[0]:.3f} ps "
                  f"({worst[1]}), every figure on the database within {worst_database[0]:.3f} ps ({worst_database[1]}); "
                  f"slack of the views alone within {slack_gap[0]:.3f} ps ({slack_gap[1]})")
            total |= {(mode, corner, port) for port in ports}
            for candidate in (worst, worst_database):
                if candidate[1] and candidate[0] >= worst_all[0]:
                    worst_all = (candidate[0], f"{label} {candidate[1]}")
    except (OSError, ValueError) as error:
        print(f"check_sdc_views: FAIL, could not run: {type(error).__name__}: {error}")
        return 2
    for message in report.failures:
        print(f"FAIL {message}")
    verdict = "PASS" if not report.failures else "FAIL"
    print(f"check_sdc_views: {verdict}, {files} SDCs, {len(args.case)} cases, {len(total)} ports over the cases, "
          f"worst difference {worst_all[0]:.3f} ps ({worst_all[1]}), {len(report.failures)} failed")
    return 0 if not report.failures else 1


if __name__ == "__main__":
    sys.exit(main())
