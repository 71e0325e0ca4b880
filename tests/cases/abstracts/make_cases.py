#!/usr/bin/env python3
"""Bad inputs for flow/compare_abstracts.py, made from a layout's own abstract LEF and pin-order file.

Each case is CASE.lef and CASE.txt in the output folder; tests/cases/abstracts/cases.txt names the line at
which the comparison must fail. The case 'inside' changes only what the LEF holds of the inside, and the
Makefile's test expects it to pass.
"""
import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.lef) as handle:
        lef = handle.read()
    with open(args.pins) as handle:
        pins = handle.read()
    os.makedirs(args.out, exist_ok=True)

    def write(name, lef_text, pin_text):
        with open(os.path.join(args.out, name + ".lef"), "w") as handle:
            handle.write(lef_text)
        with open(os.path.join(args.out, name + ".txt"), "w") as handle:
            handle.write(pin_text)

    # A pin shape moved by one track (0.48 um) along its edge
    match = re.search(r"(RECT\s+)([0-9.]+)(\s)", lef)
    moved = lef[:match.start(2)] + f"{float(match.group(2)) + 0.48:g}" + lef[match.end(2):]
    write("moved_pin", moved, pins)
    # The block 0.48 um wider
    write("wider", re.sub(r"SIZE ([0-9.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.48:g} BY", lef, count=1), pins)
    # One pin left out
    write("lost_pin", re.sub(r"\n  PIN (\S+)\n.*?\n  END \1\n", "\n", lef, count=1, flags=re.S), pins)
    # Two neighbours swapped in the pin order
    lines = pins.splitlines()
    body = [index for index, line in enumerate(lines) if line and not line.startswith("#")]
    lines[body[0]], lines[body[1]] = lines[body[1]], lines[body[0]]
    write("swapped_order", lef, "\n".join(lines) + "\n")
    # Only the inside changed: another obstruction and other antenna figures
    inside = lef.replace("  OBS\n", "  OBS\n    LAYER Metal1 ;\n     RECT  1 1 2 2 ;\n", 1)
    inside = re.sub(r"ANTENNAGATEAREA ([0-9.]+)", lambda m: f"ANTENNAGATEAREA {float(m.group(1)) * 2:f}", inside, count=3)
    write("inside", inside, pins)


if __name__ == "__main__":
    main()
