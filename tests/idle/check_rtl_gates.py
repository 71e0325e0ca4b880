"""Rising edges of the region and BIST clocks of the RTL in the idle window of tests/idle/sfbc_decoder_idle_tb.sv"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from idle_power import rising_edges  # noqa: E402

CLOCKS = ["front_clk", "memory_clk", "back_clk", "bist_clk"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--sim-log", required=True)
    args = parser.parse_args()

    log = Path(args.sim_log).read_text()
    if "IDLE PASS" not in log:
        print(f"FAIL {args.sim_log}: the simulation did not end with IDLE PASS")
        return 1
    match = re.search(r"idle window: cycles (\d+) to (\d+), ps (\d+) (\d+)", log)
    if not match:
        print(f"FAIL {args.sim_log}: no idle window line")
        return 1
    window_from, window_to = int(match.group(3)), int(match.group(4))
    edges = rising_edges(args.vcd, set(CLOCKS), window_from, window_to)
    status = 0
    for clock in CLOCKS:
        if edges[clock]:
            print(f"FAIL {clock}: {edges[clock]} rising edges in the idle window")
            status = 1
        else:
            print(f"PASS {clock}: no edge in the idle window")
    return status


if __name__ == "__main__":
    sys.exit(main())
