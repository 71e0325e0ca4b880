#!/usr/bin/env python3
"""Bad input for the four-state check: a copy of the RTL whose BIST select keeps its power-up value.

The select that bist_access sends to every SRAM wrapper (its output "active") is taken through a register
without a reset that loads only while bist_en is high, as a select behind a gate opened by the registered
BIST enable alone would. With bist_en low it stays unknown from power-up.

    tests/cases/xcheck/held_select.py DEST
    make xcheck XCHECK_RTL_DIR=DEST SIM_BUILD=...

DEST receives rtl/ with the file names of design.json.
"""

import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    dest = Path(sys.argv[1]) / "rtl"
    dest.mkdir(parents=True, exist_ok=True)
    for source in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(source, dest / source.name)

    # The module keeps its body under another name, and a new one with the
    # same header holds the select.
    path = dest / "bist_access.sv"
    text = path.read_text()
    header = re.search(r"^module bist_access\b.*?\);", text, re.S | re.M)
    if not header or not re.search(r"\boutput\b[^;,)]*\bactive\b", header.group(0)):
        sys.exit(f"{path}: no module bist_access with an output named active")
    body = text[:header.start()] + text[header.start():].replace("module bist_access", "module bist_access_core", 1)
    held = header.group(0) + """

  logic active_core;
  logic active_held;

  always_ff @(posedge clk) begin
    if (bist_en) active_held <= active_core;
  end

  assign active = active_held;

  bist_access_core u_core (
    .*,
    .active (active_core)
  );

endmodule
"""
    path.write_text(body + "\n" + held)
    print(f"{dest}: BIST select held from power-up in bist_access")


if __name__ == "__main__":
    main()
