#!/usr/bin/env python3
import argparse
import re
import sys


def move_arc(source, pin, timing_type, table, delta):
    """The Liberty text with every value of one table of one arc moved by delta."""
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), source)
    if not start:
        raise ValueError(f"no pin {pin}")
    following = re.compile(r"\bpin\s*\(").search(source, start.end())
    end = following.start() if following else len(source)
    arcs = list(re.compile(r"timing\s*\(\s*\)\s*\{").finditer(source, start.end(), end))
    for index, arc in enumerate(arcs):
        arc_end = arcs[index + 1].start() if index + 1 < len(arcs) else end
        if not re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(timing_type), source[arc.end():arc_end]):
            continue
        values = re.compile(r"\b%s\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"" % re.escape(table),
                            re.S).search(source, arc.end(), arc_end)
        if not values:
            raise ValueError(f"{pin} {timing_type} has no {table} table")
        moved = ",".join(f"{float(number) + delta:.5f}" for number in values.group(1).split(","))
        return source[:values.start(1)] + moved + source[values.end(1):]
    raise ValueError(f"{pin} has no {timing_type} arc")


def main():
    parser = argparse.ArgumentParser(description="Copy a timing model with one arc moved, for the "
                                                 "check-liberty fault run.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True, help="e.g. chan_a_i[0]")
    parser.add_argument("--timing-type", required=True, help="e.g. setup_rising")
    parser.add_argument("--table", required=True, help="e.g. rise_constraint")
    parser.add_argument("--add-ns", type=float, required=True)
    args = parser.parse_args()

    with open(args.lib) as text:
        source = text.read()
    try:
        edited = move_arc(source, args.pin, args.timing_type, args.table, args.add_ns)
    except ValueError as error:
        print(f"edit_arc: {args.lib}: {error}")
        return 1
    with open(args.out, "w") as text:
        text.write(edited)
    print(f"edit_arc: {args.pin} {args.timing_type} {args.table} moved by {args.add_ns:+g} ns in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
