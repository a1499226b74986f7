#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

HEADER_LINES = 20                            # *DATE is the third line of write_spef's header


def main():
    parser = argparse.ArgumentParser(description="Put a fixed date into the *DATE line of a SPEF file.")
    parser.add_argument("--date", required=True, help="the date to write, without quotes")
    parser.add_argument("spef")
    args = parser.parse_args()

    dated = args.spef + ".dated"
    replaced = 0
    with open(args.spef, "rb") as source, open(dated, "wb") as target:
        first = source.readline()
        if not first.startswith(b"*SPEF"):
            print(f"spef_date: FAIL, {args.spef} does not begin with *SPEF")
            replaced = -1
        target.write(first)
        for _ in range(HEADER_LINES - 1):
            line = source.readline()
            if line.startswith(b"*DATE "):
                line = b'*DATE "' + args.date.encode() + b'"\n'
                replaced += 1
            target.write(line)
        shutil.copyfileobj(source, target, 1 << 20)
    if replaced != 1:
        os.remove(dated)
        if replaced >= 0:
            print(f"spef_date: FAIL, {replaced} *DATE lines in the first {HEADER_LINES} lines of {args.spef}, expected 1")
        return 1
    os.replace(dated, args.spef)
    print(f'spef_date: *DATE "{args.date}" in {args.spef}')
    return 0


if __name__ == "__main__":
    sys.exit(main())
