#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADER = re.compile(r"# [A-Z0-9][A-Z0-9 ,&/-]*$")
AT_MEAN = re.compile(r"set (\w+) \[at_mean_arrival (\w+)\]$")
BUDGET = re.compile(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (-?[\d.]+) (.+)$")
SETTING = re.compile(r"set (\w+) ")
USED = re.compile(r"\$(\w+)")
REFERENCE = re.compile(r"(set_input_delay|set_output_delay) \S+ -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                       r"-add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$")


class Statement:
    def __init__(self, comments, text):
        self.comments = comments
        self.text = text
        self.files = set()                   # "base", "corner" or both; none where dropped


def read_groups(path):
    """Groups of statements between blank lines, each with the section header in force."""
    groups = []
    header = None
    statements = []
    comments = []
    with open(path) as text:
        lines = [line.rstrip() for line in text] + [""]
    for number, line in enumerate(lines, 1):
        if line.endswith("\\"):
            raise ValueError(f"{path}:{number}: continued lines are not supported")
        if not line:
            if comments:
                raise ValueError(f"{path}:{number}: a comment with no statement under it")
            if statements:
                groups.append((header, statements))
                statements = []
            continue
        if HEADER.fullmatch(line) and not statements and not comments:
            header = line
            continue
        if line.startswith("#"):
            comments.append(line)
            continue
        statements.append(Statement(comments, line))
        comments = []
    return groups


def classify(groups, helper):
    """Which file each statement goes to, and the clock behind each helper variable."""
    clocks = {}
    budgets = []
    for _, statements in groups:
        for statement in statements:
            text = statement.text
            if text.startswith("source "):
                if text.split()[1:] != [helper]:
                    raise ValueError(f"'{text}': the views can carry no sourced file")
                continue
            match = AT_MEAN.fullmatch(text)
            if match:
                clocks[match.group(1)] = match.group(2)
                continue
            match = BUDGET.fullmatch(text)
            if match and match.group(2) in clocks:
                statement.files.add("corner")
                statement.budget = match.groups()
                budgets.append(statement)
                continue
            if "at_mean_arrival" in text or "mean_clock_arrival" in text or "{*}" in text:
                raise ValueError(f"'{text}': a use of the mean arrival that this script can't write as numbers")
            statement.files.add("base")

    # A variable goes into each file whose statements use it.
    every = [statement for _, statements in groups for statement in statements]
    settings = {}
    for statement in every:
        match = SETTING.match(statement.text)
        if match and "base" in statement.files:
            settings[statement] = match.group(1)
    for statement in settings:
        statement.files = set()
    changed = True
    while changed:
        changed = False
        needed = {"base": set(), "corner": set()}
        for statement in every:
            for file in statement.files:
                needed[file] |= set(USED.findall(statement.text))
        for statement, variable in settings.items():
            wanted = {file for file in needed if variable in needed[file]}
            if wanted - statement.files:
                statement.files |= wanted
                changed = True
    for statement in settings:
        if not statement.files:
            statement.files = {"base"}
    return clocks, budgets


def read_offsets(path):
    """{clock: (pin, late, early)} in ns."""
    offsets = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] != "clock":
                raise ValueError(f"{path}: unexpected line {line.strip()!r}")
            offsets[fields[1]] = (fields[2], *[float(value) for value in fields[3:]])
    if not offsets:
        raise ValueError(f"{path}: no clocks")
    return offsets


def check_references(path, offsets):
    """Every port budget in the session's own SDC counts from the pin measured for its clock."""
    found = 0
    with open(path) as text:
        for line in text:
            if "-reference_pin" not in line:
                continue
            match = REFERENCE.match(line.strip())
            if not match:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            command, clock, limit, pin, port = match.groups()
            if clock not in offsets or offsets[clock][0] != pin:
                raise ValueError(f"{path}: {command} on {port} counts from {pin}, "
                                 f"not from the register measured for {clock}")
            found += 1
    if not found:
        raise ValueError(f"{path}: no port budget with a reference pin")
    return found


def emit(groups, render, preamble):
    """Every statement that the views keep, with PREAMBLE ahead of the first port budget."""
    lines = []
    last_header = None
    for header, statements in groups:
        chosen = [statement for statement in statements if statement.files]
        if not chosen:
            continue
        if preamble and any("corner" in statement.files for statement in chosen):
            lines += [""] + preamble
            preamble = None
            last_header = None
        if lines:
            lines.append("")
        if header and header != last_header:
            lines.append(header)
            last_header = header
        for statement in chosen:
            lines += statement.comments
            lines.append(render(statement))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off SDCs of one mode with the port budgets in numbers.")
    parser.add_argument("--sdc", required=True, help="the flow's SDC of the mode, which uses the helper")
    parser.add_argument("--helper", required=True, help="the helper that the flow's SDC sources")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("CORNER", "OFFSETS", "EFFECTIVE_SDC", "OUT"),
                        help="a corner, its clock arrivals, the session's write_sdc and the SDC to write")
    parser.add_argument("--layout", required=True, help="the run and layout that the figures come from")
    args = parser.parse_args()

    try:
        groups = read_groups(args.sdc)
        clocks, budgets = classify(groups, args.helper)
        if not budgets:
            raise ValueError(f"{args.sdc}: no port budget uses the mean arrival")

        for corner, offsets_path, effective, out_path in args.corner:
            offsets = read_offsets(offsets_path)
            check_references(effective, offsets)
            missing = sorted(set(clocks.values()) - set(offsets))
            if missing:
                raise ValueError(f"{offsets_path}: no arrival for {missing}")

            def offset(clock, limit):
                return round(offsets[clock][1 if limit == "max" else 2], 4)

            def render(statement):
                if not hasattr(statement, "budget"):
                    return statement.text
                command, variable, limit, delay, ports = statement.budget
                clock = clocks[variable]
                sign = 1 if command == "set_input_delay" else -1
                value = float(delay) + sign * offset(clock, limit)
                return (f"{command} -clock {clock} -{limit} {value:.4f} {ports} "
                        f";# {delay} {'+' if sign > 0 else '-'} {offset(clock, limit):.4f}")

            used = sorted(set(clocks.values()))
            preamble = ["# CLOCK ARRIVAL",
                        "# The port budgets below count from the clock's rise edge at its port plus the arrival at",
                        "# the register nearest the mean arrival of its registers, so the clocks are propagated.",
                        "# The late arrival is added to -max input delays and taken from -max output delays, the",
                        f"# early one likewise for -min. Figures in ns, of {args.layout} at {corner}:"]
            for clock in used:
                pin, late, early = offsets[clock]
                preamble.append(f"#   {clock} late {late:.4f}, early {early:.4f}, at {pin}")
            preamble.append(f"set_propagated_clock [get_clocks {{{' '.join(used)}}}]")
            lines = emit(groups, render, preamble)
            with open(out_path, "w") as out:
                out.write("\n".join(lines) + "\n")
            print(f"sdc_numeric: {out_path}, " + ", ".join(
                f"{clock} {offset(clock, 'max'):.4f}/{offset(clock, 'min'):.4f} ns" for clock in used))
    except (OSError, ValueError) as error:
        print(f"sdc_numeric: FAIL, {error}")
        return 1
    print(f"sdc_numeric: {len(budgets)} port budget lines in numbers in {len(args.corner)} corner files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
