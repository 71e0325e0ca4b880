#!/usr/bin/env python3
"""Two abstract LEF views of the block compared for the same place in the chip.

Usage: compare_abstracts.py --reference LEF --lef LEF [--macro NAME]

The macro's SIZE, its ORIGIN, and every PIN (name, DIRECTION, USE, and each PORT's LAYER with its RECT shapes,
in the order drawn) must be the same in both files, so that a chip can take either layout into one hole with
one abstract. Antenna figures and obstructions follow each layout's own routing and are not compared. Each
difference is printed as a FAIL line, and any of them, a missing macro or a file without pins, gives exit 1.
"""

import argparse
import re
import sys


def fail_exit(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def read_macro(path, name):
    """The macro's size, origin and pins: {pin: {"direction", "use", "ports": [[(layer, rect), ...], ...]}}."""
    text = open(path).read()
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        fail_exit(f"{path}: no MACRO {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        fail_exit(f"{path}: MACRO {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        ports = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            shapes = []
            layer = None
            for line in port.group(1).splitlines():
                line = line.strip()
                if not line:
                    continue
                layer_match = re.match(r"^LAYER\s+(\S+)\s*;", line)
                rect_match = re.match(r"^RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if layer_match:
                    layer = layer_match.group(1)
                elif rect_match and layer is not None:
                    shapes.append((layer, tuple(round(float(value), 4) for value in rect_match.groups())))
                else:
                    fail_exit(f"{path}: pin {pin_name}: unparsed port line '{line}'")
            ports.append(shapes)
        if not ports or not all(ports):
            fail_exit(f"{path}: pin {pin_name} has no port shapes")
        pins[pin_name] = {"direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else None, "ports": ports}
    if not pins:
        fail_exit(f"{path}: MACRO {name} has no pins")
    return {"size": tuple(float(value) for value in size.groups()),
            "origin": tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0), "pins": pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the abstract that the chip holds")
    parser.add_argument("--lef", required=True, help="the abstract compared with it")
    parser.add_argument("--macro", default="sfbc_decoder")
    args = parser.parse_args()

    reference = read_macro(args.reference, args.macro)
    other = read_macro(args.lef, args.macro)
    faults = []
    for key in ("size", "origin"):
        if reference[key] != other[key]:
            faults.append(f"{key} {other[key]} against {reference[key]}")
    for name in sorted(set(reference["pins"]) - set(other["pins"])):
        faults.append(f"pin {name} missing")
    for name in sorted(set(other["pins"]) - set(reference["pins"])):
        faults.append(f"pin {name} added")
    for name in sorted(set(reference["pins"]) & set(other["pins"])):
        want, have = reference["pins"][name], other["pins"][name]
        for key in ("direction", "use"):
            if want[key] != have[key]:
                faults.append(f"pin {name}: {key} {have[key]} against {want[key]}")
        if want["ports"] != have["ports"]:
            faults.append(f"pin {name}: shapes {have['ports']} against {want['ports']}")
    for fault in faults:
        print(f"FAIL abstract: {fault}")
    if faults:
        print(f"abstract: {len(faults)} differences between {args.lef} and {args.reference}")
        return 1
    shapes = sum(len(port) for pin in reference["pins"].values() for port in pin["ports"])
    print(f"abstract: {args.lef} equals {args.reference} in size {reference['size'][0]} x {reference['size'][1]} um, "
          f"origin and all {len(reference['pins'])} pins ({shapes} shapes: name, direction, use, layer and rectangle)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
