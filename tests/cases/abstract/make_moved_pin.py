#!/usr/bin/env python3
"""Bad input of the abstract comparison: a copy of an abstract LEF with one pin's shapes moved by one Metal4
track (0.48 um along x), everything else as it was.

Usage: make_moved_pin.py --lef IN.lef --pin NAME --out OUT.lef
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.lef).read()
    match = re.search(rf"^(\s*PIN\s+{re.escape(args.pin)}\s*$)(.*?)(^\s*END\s+{re.escape(args.pin)}\s*$)", text,
                      re.M | re.S)
    if not match:
        sys.exit(f"no pin {args.pin} in {args.lef}")

    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  {x0 + 0.48:.2f} {y0:.2f} {x1 + 0.48:.2f} {y1:.2f} ;"

    body, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, match.group(2))
    if not count:
        sys.exit(f"pin {args.pin} has no RECT in {args.lef}")
    open(args.out, "w").write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"moved {count} shapes of pin {args.pin} by 0.48 um into {args.out}")


if __name__ == "__main__":
    main()
