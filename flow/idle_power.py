"""Idle power by group, and the clock gates that pass edges in the idle window"""

import argparse
import json
import re
import sys

GROUPS = [
    ("port_register", "Port registers (free leaves)"),
    ("free_register", "Other registers on free leaves"),
    ("free_tree", "Free clock tree and first-level gates"),
    ("gated_tree", "Gated clock tree and lower gates"),
    ("gated_register", "Registers behind gates"),
    ("logic", "Logic, ties and antenna cells"),
    ("decap", "Decoupling and fill cells"),
    ("macro", "SRAM macros"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_classes(path):
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in dict(GROUPS):
                fail(f"{path}:{number}: unreadable line {line.strip()!r}")
            classes[fields[0].replace("\\", "")] = (fields[1], fields[2])
    return classes


def read_power(path):
    with open(path) as handle:
        rows = json.load(handle)
    power = {}
    for row in rows:
        name = row["name"].replace("\\", "")
        power[name] = (row["internal"], row["switching"], row["leakage"])
    return power


def read_gates(path):
    gates = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: unreadable line {line.strip()!r}")
            gates.append((fields[0].replace("\\", ""), fields[1].replace("\\", ""), int(fields[2])))
    return gates


def rising_edges(vcd_path, nets, window_from, window_to):
    """Rising edges of each named one-bit net in the dump, from window_from (excluded) to window_to."""
    codes = {}
    wanted = set(nets)
    with open(vcd_path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            if line.startswith("$var"):
                fields = line.split()
                name = fields[4].lstrip("\\")
                if fields[2] == "1" and name in wanted:
                    codes.setdefault(fields[3], []).append(name)
        else:
            fail(f"{vcd_path}: no end of definitions")
        found = {name for names in codes.values() for name in names}
        missing = wanted - found
        if missing:
            fail(f"{vcd_path}: no signal for {len(missing)} gated clock nets, such as {sorted(missing)[0]}")
        edges = {name: 0 for name in wanted}
        value = {code: None for code in codes}
        time = None
        for line in handle:
            if line.startswith("#"):
                time = int(line[1:])
                continue
            if not line or line[0] not in "01xXzZ":
                continue
            code = line[1:].strip()
            if code not in codes:
                continue
            new = line[0]
            if time is not None and window_from < time <= window_to and value[code] == "0" and new == "1":
                for name in codes[code]:
                    edges[name] += 1
            value[code] = new
        if time is None or time < window_to:
            fail(f"{vcd_path}: the dump ends at {time} ps, before the window's end at {window_to} ps")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--sim-log", required=True)
    parser.add_argument("--check-gates", nargs="*", default=None,
                        help="clock_gate wrapper instances that must pass no edge in the window")
    parser.add_argument("--baseline-mw", type=float, help="idle power of the reference layout")
    parser.add_argument("--limit-share", type=float, default=0.40, help="limit as a share of the baseline")
    parser.add_argument("--workload-mw", type=float, help="workload power, for the average at the air rate")
    parser.add_argument("--busy-cycles", type=float, default=14413 / 3, help="workload cycles per subframe")
    parser.add_argument("--subframe-cycles", type=float, default=115000)
    args = parser.parse_args()

    with open(args.sim_log) as handle:
        log = handle.read()
    if "IDLE PASS" not in log:
        fail(f"{args.sim_log}: the simulation did not end with IDLE PASS")
    match = re.search(r"idle window: cycles (\d+) to (\d+), ps (\d+) (\d+)", log)
    if not match:
        fail(f"{args.sim_log}: no idle window line")
    first_cycle, last_cycle, window_from, window_to = (int(value) for value in match.groups())

    classes = read_classes(args.classes)
    power = read_power(args.power)
    gates = read_gates(args.gates)

    # Groups
    totals = {key: [0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    for name, (master, group) in classes.items():
        if name not in power:
            fail(f"no power reported for {name} ({master})")
        internal, switching, leakage = power[name]
        entry = totals[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    unclassed = set(power) - set(classes)
    if unclassed:
        fail(f"{len(unclassed)} cells have power but no group, such as {sorted(unclassed)[0]}")

    total = sum(sum(entry[1:]) for entry in totals.values()) * 1e3
    leakage = sum(entry[3] for entry in totals.values()) * 1e3
    print(f"idle window: clk cycles {first_cycle} to {last_cycle} ({last_cycle - first_cycle} cycles), "
          f"{window_from} to {window_to} ps")
    print()
    print(f"{'Group':42s} {'Cells':>7s} {'Internal':>9s} {'Switching':>9s} {'Leakage':>9s} {'Total':>9s}")
    print(f"{'':42s} {'':>7s} {'mW':>9s} {'mW':>9s} {'mW':>9s} {'mW':>9s}")
    for key, title in GROUPS:
        count, internal, switching, leak = totals[key]
        print(f"{title:42s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leak * 1e3:9.4f} "
              f"{(internal + switching + leak) * 1e3:9.3f}")
    print(f"{'Total':42s} {sum(entry[0] for entry in totals.values()):7d} "
          f"{sum(entry[1] for entry in totals.values()) * 1e3:9.3f} "
          f"{sum(entry[2] for entry in totals.values()) * 1e3:9.3f} {leakage:9.4f} {total:9.3f}")
    print()
    print(f"idle power: {total:.3f} mW, of which leakage {leakage:.4f} mW")

    status = 0

    # Gates that pass edges in the window
    gate_nets = {name: net for name, net, _ in gates}
    edges = rising_edges(args.vcd, set(gate_nets.values()), window_from, window_to)
    open_gates = [(name, level, edges[net]) for name, net, level in gates if edges[net] > 0]
    print(f"clock gates: {len(gates)}, of which {len(open_gates)} pass edges in the window "
          f"({sum(1 for _, level, _ in open_gates if level == 1)} at the first level)")
    for name, level, count in sorted(open_gates, key=lambda item: -item[2])[:20]:
        print(f"  open: {name} (level {level}), {count} rising edges")
    if args.check_gates is None:
        print("gate check: not run, no gates named")
    else:
        for wrapper in args.check_gates:
            cell = [name for name in gate_nets if name == wrapper or name.startswith(wrapper + ".")
                    or name.startswith(wrapper + "/")]
            if len(cell) != 1:
                print(f"FAIL gate {wrapper}: {len(cell)} clock gate cells found, not one")
                status = 1
                continue
            count = edges[gate_nets[cell[0]]]
            if count:
                print(f"FAIL gate {wrapper}: {count} rising edges passed in the idle window")
                status = 1
            else:
                print(f"PASS gate {wrapper}: closed over the idle window")

    # Limit and the average at the air interface's rate
    if args.baseline_mw is not None:
        limit = args.baseline_mw * args.limit_share
        verdict = "PASS" if total <= limit else "FAIL"
        print(f"{verdict} idle power {total:.3f} mW against {limit:.3f} mW "
              f"({args.limit_share:.0%} of {args.baseline_mw:.3f} mW)")
        if verdict == "FAIL":
            status = 1
    if args.workload_mw is not None:
        busy = args.busy_cycles / args.subframe_cycles
        average = total + (args.workload_mw - total) * busy
        print(f"average at the air interface's rate: {average:.2f} mW "
              f"({total:.3f} + ({args.workload_mw:.2f} - {total:.3f}) x {busy:.4f})")
    return status


if __name__ == "__main__":
    sys.exit(main())
