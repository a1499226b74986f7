#!/usr/bin/env python3
import argparse
import sys

# Port environment that the copies can leave out: an input's driving cell, an
# output's load and the delays outside the ports.
ENVIRONMENT = ("set_driving_cell", "set_load", "set_input_delay", "set_output_delay")
NEVER = ("set_drive", "set_input_transition")  # would stand in for a driving cell unseen


def commands(lines):
    """Group the lines into commands, joining backslash continuations."""
    group = []
    for line in lines:
        group.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield group
            group = []
    if group:
        yield group


def main():
    parser = argparse.ArgumentParser(description="Copy a mode's SDC without some of its port environment.")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--without", nargs="+", choices=ENVIRONMENT, required=True)
    args = parser.parse_args()

    with open(args.sdc) as text:
        lines = text.readlines()
    kept = []
    removed = {command: 0 for command in args.without}
    for group in commands(lines):
        words = group[0].split()
        if words and words[0] in NEVER:
            print(f"model_sdc: {args.sdc} sets {words[0]}, which the timing model would count")
            return 1
        if words and words[0] in removed:
            removed[words[0]] += 1
            continue
        kept += group
    missing = [command for command, count in removed.items() if count == 0]
    if missing:
        print(f"model_sdc: {args.sdc} has no {' or '.join(missing)} to take out")
        return 1

    with open(args.out, "w") as text:
        text.write(f"# Written by flow/views/model_sdc.py from {args.sdc} without "
                   f"{' and '.join(args.without)}.\n")
        text.writelines(kept)
    print(f"model_sdc: {args.out}, " + ", ".join(f"{count} {command}" for command, count in removed.items())
          + " taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
