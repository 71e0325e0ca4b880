"""Workload power of a layout by kind of cell, from the sign-off's power/instances.tsv"""

import argparse
import csv
import sys

KINDS = [
    ("Flip-flops", lambda name, cell: cell.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dllrq"))),
    ("SRAM macros", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("Clock gates", lambda name, cell: cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")),
    ("Clock buffers", lambda name, cell: name.startswith(("clkbuf", "clk_port_delay", "sram_clock"))),
    ("Decoupling and fill", lambda name, cell: cell.startswith(("sg13g2_decap", "sg13g2_fill"))),
    ("Logic and repair", lambda name, cell: True),
]


# Units by clock region of release 1.2. Registers and gates keep their unit in their names, while most
# logic cells of the flat netlist do not, so they count apart with the clock buffers
REGIONS = {
    "Front end": ("u_input", "u_pilots", "u_smoother", "u_noise"),
    "Memory side": ("u_grid", "u_buffer"),
    "Back end": ("u_sequencer", "u_pair_interp", "u_time_interp", "u_combiner", "u_demapper", "u_output"),
    "BIST": ("u_bist",),
    "Register file": ("u_axil_regs",),
}


def region_of(name, cell):
    if name.startswith(("clkbuf", "clk_port_delay", "sram_clock")):
        return "Clock buffers"
    if cell.startswith(("sg13g2_decap", "sg13g2_fill")):
        return "Decoupling and fill"
    unit = name.lstrip("\\").split(".")[0]
    for region, units in REGIONS.items():
        if unit in units:
            return region
    return "Logic without a unit name, repair, spares"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--regions", action="store_true", help="by clock region instead of by kind of cell")
    args = parser.parse_args()
    if args.regions:
        return by_region(args.instances)

    totals = {title: [0, 0.0] for title, _ in KINDS}
    with open(args.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            for title, match in KINDS:
                if match(row["instance"], row["cell"]):
                    totals[title][0] += 1
                    totals[title][1] += float(row["total_w"])
                    break
    if not sum(count for count, _ in totals.values()):
        print(f"{args.instances}: no cells")
        return 1
    total = sum(power for _, power in totals.values())
    for title, _ in KINDS:
        count, power = totals[title]
        print(f"{title:22s} {count:7d} {power * 1e3:8.2f} mW")
    print(f"{'Total':22s} {sum(count for count, _ in totals.values()):7d} {total * 1e3:8.2f} mW")
    return 0


def by_region(path):
    totals = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            entry = totals.setdefault(region_of(row["instance"], row["cell"]), [0, 0.0])
            entry[0] += 1
            entry[1] += float(row["total_w"])
    if not totals:
        print(f"{path}: no cells")
        return 1
    order = list(REGIONS) + ["Clock buffers", "Logic without a unit name, repair, spares", "Decoupling and fill"]
    for title in order:
        count, power = totals.get(title, [0, 0.0])
        print(f"{title:40s} {count:7d} {power * 1e3:8.2f} mW")
    print(f"{'Total':40s} {sum(c for c, _ in totals.values()):7d} {sum(p for _, p in totals.values()) * 1e3:8.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
