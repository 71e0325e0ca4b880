#!/bin/sh
# Bad input for the pace testbench: a copy of the RTL in which every clock gate misses the first edge after it
# has been closed for CLOSED_EDGES clk edges or more (default 1000), as an enable that opens one edge late
# after a wait would.
#
#   tests/pace/late_wake.sh SOURCE_RTL_DIR DEST_RTL_DIR [CLOSED_EDGES]
#
# The copy keeps the file names of design.json, so the pace testbench can be built on it in place of rtl/.
set -e

source_dir=$1
dest_dir=$2
closed_edges=${3:-1000}
if [ -z "$source_dir" ] || [ -z "$dest_dir" ]; then
  echo "usage: $0 SOURCE_RTL_DIR DEST_RTL_DIR [CLOSED_EDGES]" >&2
  exit 2
fi

mkdir -p "$dest_dir"
cp "$source_dir"/*.sv "$dest_dir"/

# The gate wrapper keeps its body under another name, and a new wrapper of
# the same ports holds its enable low for the first edge after a long wait.
sed -i 's/^module clock_gate\([ (#]\)/module clock_gate_cell\1/' "$dest_dir/clock_gate.sv"
if ! grep -q '^module clock_gate_cell' "$dest_dir/clock_gate.sv"; then
  echo "no module clock_gate in $source_dir/clock_gate.sv" >&2
  exit 1
fi

cat >> "$dest_dir/clock_gate.sv" <<EOF

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  int closed = 0;

  always @(posedge clk) closed <= enable ? 0 : closed + 1;

  clock_gate_cell u_cell (
    .clk         (clk),
    .enable      (enable && closed < $closed_edges),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
EOF
echo "late-wake copy of $source_dir in $dest_dir (first edge missed after $closed_edges closed edges)"
