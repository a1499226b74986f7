#!/usr/bin/env python3
import argparse
import ast
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Verdict of the kit's density deck from its exit status and log.")
    parser.add_argument("--log", required=True, help="run_drc.py's output")
    parser.add_argument("--status", required=True, type=int, help="run_drc.py's exit status")
    parser.add_argument("--exempt", action="append", default=[], help="a rule that may be missed")
    parser.add_argument("--out", required=True, help="the rules that the deck lists")
    args = parser.parse_args()

    with open(args.log, errors="replace") as text:
        log = text.read()
    if "Completed running Density checks" not in log:
        print(f"deck_rules: FAIL {args.log} does not show the density rules run to the end")
        return 1

    # The deck prints the set of broken rules on one line and exits with 1.
    listed = re.findall(r"Violated rules are\s*:\s*(.*)", log)
    if args.status == 0 and not listed:
        rules = []
    elif args.status == 1 and len(listed) == 1:
        try:
            rules = sorted(str(rule) for rule in ast.literal_eval(listed[0].strip()))
        except (ValueError, SyntaxError):
            print(f"deck_rules: FAIL cannot read the deck's list of rules: {listed[0].strip()}")
            return 1
        if not rules:
            print("deck_rules: FAIL the deck failed with an empty list of rules")
            return 1
    else:
        print(f"deck_rules: FAIL exit status {args.status} with {len(listed)} lists of rules in {args.log}")
        return 1

    failing = [rule for rule in rules if rule not in args.exempt]
    exempt = [rule for rule in rules if rule in args.exempt]
    with open(args.out, "w") as out:
        out.write("".join(f"{rule}\n" for rule in rules) if rules else "no rule missed\n")
    for rule in failing:
        print(f"deck_rules: FAIL the deck lists {rule}")
    print(f"deck_rules: {'FAIL' if failing else 'PASS'}, {len(failing)} rules missed"
          + (f", exempt and missed: {', '.join(exempt)}" if exempt else ""))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
