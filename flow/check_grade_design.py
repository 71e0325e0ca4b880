#!/usr/bin/env python3
"""The 122.88 MHz grade's design description against release 1.4's patched sources.

Usage: check_grade_design.py --grade design_122m.json --patched build/flow_122m/src/design.json --sdc SDC

The grade's description must equal the description that eco/make_sources.py writes for the patched copies in
every key but two: its clocks, which must be clk at 8.138 ns and axil_clk at 16.276 ns (period and target),
and its flow constraints, which must be the grade's own functional file named by --sdc. Every difference is
printed as a FAIL line, and any of them gives exit 1.
"""

import argparse
import json
import sys

GRADE_CLOCKS = {"clk": 8.138, "axil_clk": 16.276}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    grade = json.load(open(args.grade))
    patched = json.load(open(args.patched))
    faults = []
    for key in sorted(set(grade) | set(patched)):
        if key in ("clocks", "flow"):
            continue
        if grade.get(key) != patched.get(key):
            faults.append(f"{key} differ from {args.patched}")
    clocks = {clock.get("port"): clock for clock in grade.get("clocks", [])}
    if sorted(clocks) != sorted(GRADE_CLOCKS):
        faults.append(f"clocks {sorted(clocks)}, not {sorted(GRADE_CLOCKS)}")
    for port, period in GRADE_CLOCKS.items():
        clock = clocks.get(port, {})
        for field in ("period_ns", "target_ns"):
            if clock.get(field) != period:
                faults.append(f"clock {port} has {field.split('_')[0]} {clock.get(field)} ns, not {period}")
    flow = dict(grade.get("flow", {}))
    if flow.get("sdc") != [args.sdc]:
        faults.append(f"flow constraints {flow.get('sdc')}, not [{args.sdc}]")
    flow.pop("sdc", None)
    other = dict(patched.get("flow", {}))
    other.pop("sdc", None)
    if flow != other:
        faults.append("flow settings differ apart from the constraints")
    for fault in faults:
        print(f"FAIL grade design: {fault}")
    if faults:
        return 1
    print(f"grade design: {args.grade} names the {len(grade['files'])} patched sources of {args.patched}, "
          f"clocks {', '.join(f'{port} {period} ns' for port, period in GRADE_CLOCKS.items())}, constraints {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
