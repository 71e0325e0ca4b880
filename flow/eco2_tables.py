#!/usr/bin/env python3
"""Release record table: an ECO layout's sign-off figures against those of its start, for each outline."""

import argparse
import json
import sys

ROWS = [
    ("Cells added, removed, moved, resized", None),
    ("Nets rerouted", "nets_rerouted"),
    ("Wire, all layers (um)", "wire_length_um"),
    ("Wire on Metal1 (um)", "wire_length_Metal1_um"),
    ("Wire on Metal2 (um)", "wire_length_Metal2_um"),
    ("Wire on Metal3 (um)", "wire_length_Metal3_um"),
    ("Wire on Metal4 (um)", "wire_length_Metal4_um"),
    ("Wire on Metal5 (um)", "wire_length_Metal5_um"),
    ("Wire on TopMetal1 (um)", "wire_length_TopMetal1_um"),
    ("Setup, func, slow (ns)", "setup_slack_func_slow_1p08V_125C_ns"),
    ("Setup, func, fast (ns)", "setup_slack_func_fast_1p32V_m40C_ns"),
    ("Hold, func, fast (ns)", "hold_slack_func_fast_1p32V_m40C_ns"),
    ("Hold, func, slow (ns)", "hold_slack_func_slow_1p08V_125C_ns"),
    ("Setup, shift, slow (ns)", "setup_slack_shift_slow_1p08V_125C_ns"),
    ("Workload power (mW)", "power_mw"),
    ("IR drop (%)", "ir_drop_pct"),
    ("Wire capacitance, slow (pF)", "wire_capacitance_slow_1p08V_125C_pf"),
    ("DRC violations", "drc_violations"),
]
FORMATS = {"um": "{:,.0f}", "ns": "{:+.3f}", "mW": "{:.2f}", "%": "{:.3f}", "pF": "{:.1f}"}


def figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL eco tables: {path}: {error}")
    return report["figures"], report.get("verdict", "")


def cell(value, label):
    if value is None:
        return "n/a"
    for unit, form in FORMATS.items():
        if f"({unit})" in label:
            return form.format(value)
    return f"{value:g}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", nargs=3, action="append", required=True, metavar=("TITLE", "START", "ECO"),
                        help="an outline's title, its start's report.json and its ECO's report.json")
    args = parser.parse_args()

    columns = []
    for title, start, eco in args.column:
        columns.append((title, figures(start)[0], figures(eco)[0]))
    header = ["Figure"] + [f"{title}, {part}" for title, _, _ in columns for part in ("start", "ECO")]
    rows = []
    for label, key in ROWS:
        row = [label]
        for _, start, eco in columns:
            if key is None:
                changes = "/".join(str(eco.get(name, "n/a")) for name in
                                   ("cells_added", "cells_removed", "cells_moved", "cells_resized"))
                row += ["", changes]
            elif key == "nets_rerouted":
                row += ["", cell(eco.get(key), label)]
            else:
                row += [cell(start.get(key), label), cell(eco.get(key), label)]
        rows.append(row)
    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
