#!/usr/bin/env python3
"""Ten worst setup endpoints at the slow corner and ten worst hold endpoints at the fast corner, with the
class of each path, from the endpoint slacks that the sign-off's timing run wrote for one mode."""

import argparse
import csv
import re
import sys
from pathlib import Path

RECURSION = re.compile(r"^u_smoother\.u_link_\d_[iq]\.state\[")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_facts(path):
    clocks = {}
    ports = set()
    slacks = []
    with open(path, newline="") as facts:
        for row in csv.reader(facts, delimiter="\t"):
            if not row:
                continue
            kind = row[0]
            if kind == "sink":
                clocks[instance(row[2])] = row[1]
            elif kind == "port":
                ports.add(row[1])
            elif kind == "slack":
                if len(row) != 7:
                    sys.exit(f"unparsed slack line in {path}: {row}")
                slacks.append({"limit": row[1], "check": row[2], "slack": float(row[4]),
                               "end": row[5], "start": row[6]})
    if not slacks or not clocks:
        sys.exit(f"{path}: no endpoint slacks or no clock sinks")
    return clocks, ports, slacks


def path_class(entry, clocks, ports):
    start, end = entry["start"], entry["end"]
    start_cell, end_cell = instance(start), instance(end)
    if RECURSION.match(start_cell) and RECURSION.match(end_cell) and start_cell.split(".")[1] == end_cell.split(".")[1]:
        return "recursion"
    if start in ports or end in ports or entry["check"] == "output":
        return "port"
    if ".u_macro" in start_cell:
        return "SRAM read capture"
    # The SRAMs are not among the timer's register sinks. Every one of them is on clk.
    if ".u_macro" in end_cell:
        return "SRAM input" if clocks.get(start_cell) == "clk" else "between the clocks"
    start_clock = clocks.get(start_cell)
    end_clock = clocks.get(end_cell)
    if start_clock is None or end_clock is None:
        sys.exit(f"no clock known for {start_cell if start_clock is None else end_cell}")
    if start_clock != end_clock:
        return "between the clocks"
    return "register to register"


def table(title, entries, clocks, ports):
    rows = [("Rank", "Slack ns", "Class", "Start", "End")]
    for rank, entry in enumerate(entries, 1):
        rows.append((str(rank), f"{entry['slack']:+.3f}", path_class(entry, clocks, ports),
                     entry["start"], entry["end"]))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule]
    for index, row in enumerate(rows):
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the sign-off run's timing/MODE folder")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    folder = Path(args.timing)
    slow = sorted(folder.glob("slow_*/sta.tsv"))
    fast = sorted(folder.glob("fast_*/sta.tsv"))
    if len(slow) != 1 or len(fast) != 1:
        sys.exit(f"{folder}: wanted one slow and one fast corner, found {len(slow)} and {len(fast)}")

    out = []
    clocks, ports, slacks = read_facts(slow[0])
    setup = sorted((s for s in slacks if s["limit"] == "max" and s["check"] in ("setup", "output")),
                   key=lambda s: s["slack"])[: args.count]
    out += table(f"Setup, {slow[0].parent.name}", setup, clocks, ports)
    out.append("")
    clocks, ports, slacks = read_facts(fast[0])
    hold = sorted((s for s in slacks if s["limit"] == "min" and s["check"] in ("hold", "output")),
                  key=lambda s: s["slack"])[: args.count]
    out += table(f"Hold, {fast[0].parent.name}", hold, clocks, ports)
    if len(setup) < args.count or len(hold) < args.count:
        sys.exit("fewer endpoints than asked for")
    print("\n".join(out))


if __name__ == "__main__":
    main()
