#!/usr/bin/env python3
"""Table of the path classes of several runs, side by side, from the rows that flow/path_classes.tcl writes.

Usage: class_table.py --column TITLE=CLASSES.tsv [--column ...] [--budget TITLE=FILE]

Each column is one run's report: its "class" rows give the worst setup slack of each class and its "offset"
rows each macro's clock offset. The table has one row per class, in the order of the first report, and the
macros' offsets after them. A class that a report lacks, or a row that does not parse, stops the script, so a
table never shows a blank as a met class. The output is a reStructuredText grid for the release record.
"""

import argparse
import sys


def read_report(path):
    classes, offsets = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "class" and len(fields) == 5:
            classes[fields[1]] = float(fields[2])
        elif fields[0] == "offset" and len(fields) == 6:
            offsets[fields[1]] = float(fields[2])
        else:
            sys.exit(f"{path}:{number}: unparsed row")
    if not classes:
        sys.exit(f"{path}: no class rows")
    return classes, offsets


def short(name):
    """Macro names without the hierarchy that every one of them shares."""
    return name.replace(".u_bank.u_macro", "").replace(".u_link.u_macro", "").replace("u_buffer.", "").replace(
        "u_grid.", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", action="append", required=True, help="TITLE=CLASSES.tsv")
    args = parser.parse_args()
    columns = []
    for item in args.column:
        title, _, path = item.partition("=")
        if not path:
            sys.exit(f"--column {item}: want TITLE=FILE")
        columns.append((title, *read_report(path)))

    names = list(columns[0][1])
    macros = list(columns[0][2])
    rows = [["Class (worst setup, slow, ns)"] + [title for title, _, _ in columns]]
    for name in names:
        label = f"read {short(name[5:])}" if name.startswith("read ") else name
        row = [label]
        for title, classes, _ in columns:
            if name not in classes:
                sys.exit(f"column {title}: no class '{name}'")
            row.append(f"{classes[name]:+.3f}")
        rows.append(row)
    for macro in macros:
        row = [f"offset {short(macro)}"]
        for title, _, offsets in columns:
            if macro not in offsets:
                sys.exit(f"column {title}: no offset of '{macro}'")
            row.append(f"{offsets[macro]:+.3f}")
        rows.append(row)

    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
