#!/usr/bin/env python3
"""Writes the bad inputs of the hand-off view checks from the good views: each differs from them in one place."""

import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(folder, name, text, good):
    if text == good:
        raise SystemExit(f"make_cases: {name} would equal the good view")
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)
    print(f"wrote {os.path.join(folder, name)}")


def pin_block(lef, name):
    start = lef.index(f"\n  PIN {name}\n")
    return start, lef.index(f"\n  END {name}\n", start)


def edit_pin(lef, name, edit):
    start, end = pin_block(lef, name)
    return lef[:start] + edit(lef[start:end]) + lef[end:]


def shift_rect(block, dx, dy):
    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"
    return re.sub(r"RECT\s+([-0-9. ]+?)\s*;", moved, block, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="folder of the hand-off views")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitching")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    lef = read(os.path.join(arguments.final, "sfbc_decoder.lef"))

    # One north pin moved 12 um east, past its two neighbours (pitch about 5 um)
    write(arguments.out, "moved_north_pin.lef", edit_pin(lef, "s_axis_tdata[5]", lambda block: shift_rect(block, 12.0, 0.0)), lef)

    # A west pin on the south edge
    def to_south(block):
        return re.sub(r"RECT\s+[-0-9. ]+?\s*;", "RECT  500 0 500.2 0.72 ;", block, count=1)
    write(arguments.out, "clock_pin_south.lef", edit_pin(lef, "axil_clk", to_south), lef)

    # A north pin on Metal5
    write(arguments.out, "metal5_pin.lef", edit_pin(lef, "m_axis_tdata[0]", lambda block: block.replace("LAYER Metal4 ;", "LAYER Metal5 ;")), lef)

    # An obstruction on TopMetal2
    write(arguments.out, "topmetal2.lef", lef.replace("\n  OBS\n", "\n  OBS\n    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;\n", 1), lef)

    # One site wider than the die
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef)
    write(arguments.out, "wide.lef", lef.replace(size.group(0), f"SIZE {float(size.group(1)) + 0.48:g} BY {size.group(2)} ;", 1), lef)

    # One cell renamed to a master that no library has
    netlist = read(os.path.join(arguments.final, "sfbc_decoder.v"))
    write(arguments.out, "unknown_master.v", netlist.replace("\n sg13g2_buf_1 ", "\n sg13g2_buf_99 ", 1), netlist)

    # One flop dropped from chain 3 of the chain list
    chains = read(arguments.chains)
    match = re.search(r"^chain 3 +\w+ +(\d+) flops", chains, re.MULTILINE)
    short = match.group(0).replace(f" {match.group(1)} flops", f" {int(match.group(1)) - 1} flops")
    write(arguments.out, "short_chain.txt", chains.replace(match.group(0), short, 1), chains)

    # The slow corner's parasitics without the first net that a cell drives
    spef = read(os.path.join(arguments.final, "sfbc_decoder_slow.spef"))
    for block in re.finditer(r"\n\*D_NET .*?\n\*END\n", spef, re.S):
        if re.search(r"^\*I \S+ O\b", block.group(0), re.MULTILINE):
            write(arguments.out, "unannotated_net.spef", spef[:block.start()] + "\n" + spef[block.end():], spef)
            break
    else:
        raise SystemExit("make_cases: no driven net in the slow corner's SPEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
