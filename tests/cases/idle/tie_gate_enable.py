"""Bad input for the idle power check: a copy of the final netlist with one clock gate's enable tied high."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", required=True, help="clock_gate wrapper instance, such as u_front_gate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(sg13g2_s?lgcp_1 \\" + re.escape(args.gate) + r"\.u_cell\s+\(\s*\.GATE\()([^)]*)(\))")
    text, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
    if count != 1:
        print(f"tie_gate_enable: {count} gate cells named {args.gate}.u_cell, not one")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"tie_gate_enable: {args.gate} enable tied high in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
