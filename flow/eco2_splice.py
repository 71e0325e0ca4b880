#!/usr/bin/env python3
"""Splices the routes of an ECO's changed nets into the base layout's DEF."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL eco splice: {message}")
    sys.exit(1)


def net_statements(lines, path):
    """The NETS section: the line indices of its head and end, and each statement by net name."""
    try:
        head = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(i for i in range(head, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail(f"{path}: no NETS section")
    statements = {}
    order = []
    index = head + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            fail(f"{path}:{index + 1}: unparsed line in NETS: {lines[index].strip()[:80]}")
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: statement of {match.group(1)} does not end")
        index += 1
        statements[match.group(1)] = lines[start:index]
        order.append(match.group(1))
    return head, end, statements, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    touched = [line.strip() for line in open(args.nets) if line.strip()]
    if not touched:
        fail(f"{args.nets}: no nets")

    head, end, statements, order = net_statements(base, args.base)
    _, _, routed_statements, _ = net_statements(routed, args.routed)

    replaced = added = 0
    for name in touched:
        statement = routed_statements.get(name)
        if statement is None:
            fail(f"{name}: not in {args.routed}")
        if not any("+ ROUTED" in line for line in statement):
            fail(f"{name}: has no routes in {args.routed}")
        if name in statements:
            replaced += 1
        else:
            order.append(name)
            added += 1
        statements[name] = statement

    section = [f"NETS {len(order)} ;"]
    for name in order:
        section.extend(statements[name])
    spliced = base[:head] + section + base[end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(spliced))
    print(f"eco splice: {replaced} nets rerouted, {added} added, {len(order) - replaced - added} kept as they were; "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
