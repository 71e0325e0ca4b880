#!/usr/bin/env python3
"""Compare a layout's abstract LEF and pin-order file with those of a reference layout.

What a chip sees of the block must be the same: macro, class, size, site, every pin with its direction, use
and shapes, and the pin-order file, line for line. What the LEF holds of the inside may differ: the
obstructions (OBS) and the pins' antenna figures, which follow the wiring and the gates behind each pin.
Prints PASS or a FAIL line for each part, and exits 1 on any FAIL.
"""
import argparse
import sys


def outside(path):
    """The LEF's lines without its obstructions and antenna figures, each with its line number, and the
    number of antenna lines left out"""
    kept = []
    antenna = 0
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                in_obs = True
                continue
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                continue
            if words[0].startswith("ANTENNA"):
                antenna += 1
                continue
            kept.append((number, " ".join(words)))
    if in_obs:
        raise SystemExit(f"FAIL lef: {path} ends inside an OBS section")
    return kept, antenna


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="abstract LEF of the reference layout")
    parser.add_argument("--lef", required=True, help="abstract LEF to compare")
    parser.add_argument("--reference-pins", required=True, help="pin-order file of the reference layout")
    parser.add_argument("--pins", required=True, help="pin-order file to compare")
    args = parser.parse_args()

    failed = False
    reference, reference_antenna = outside(args.reference)
    compared, compared_antenna = outside(args.lef)
    if not any(line.startswith("MACRO ") for _, line in reference):
        print(f"FAIL lef: no MACRO in {args.reference}")
        failed = True
    pins = sum(1 for _, line in reference if line.startswith("PIN "))
    first = next((index for index, (a, b) in enumerate(zip(reference, compared)) if a[1] != b[1]), None)
    if first is not None:
        print(f"FAIL lef: line {compared[first][0]} of {args.lef} reads '{compared[first][1]}', "
              f"line {reference[first][0]} of the reference '{reference[first][1]}'")
        failed = True
    elif len(reference) != len(compared):
        print(f"FAIL lef: {len(compared)} lines outside the inside figures, the reference has {len(reference)}")
        failed = True
    else:
        print(f"PASS lef: {len(compared)} lines equal, {pins} pins; {compared_antenna} antenna lines "
              f"({reference_antenna} in the reference) and the obstructions left out")

    with open(args.reference_pins) as handle:
        reference_order = handle.read().splitlines()
    with open(args.pins) as handle:
        order = handle.read().splitlines()
    if reference_order != order:
        line = next((index for index, (a, b) in enumerate(zip(reference_order, order)) if a != b),
                    min(len(order), len(reference_order)))
        print(f"FAIL pin order: line {line + 1} differs from the reference")
        failed = True
    elif not any(line and not line.startswith("#") for line in order):
        print("FAIL pin order: no pin in the file")
        failed = True
    else:
        print(f"PASS pin order: {sum(1 for line in order if line and not line.startswith('#'))} pins equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
