# Sign-off configuration of release 1.4 in the compact outline: the REVISION register put into the routed
# release 1.3 layout by a metal-only ECO on spare gates (flow/eco2_route.tcl). The RTL and benches are the
# locked ones with the patches of eco/ applied, in copies under build/flow_compact/eco2/src.
include = ["signoff/sfbc_decoder_compact.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "$eco_build/src/design.json"

# The ECO's build folder: its patched sources, synthesis and layout
[vars]
eco_build = "build/flow_compact/eco2"

# The kit's extra DRC rules have their own run, beside this one
[decks]
extra_rules = false

# Equivalence against the patched RTL's synthesis; the layout of the ECO
[files]
synth = "$eco_build/synth/sfbc_decoder.v"
def = "$eco_build/final/sfbc_decoder.def"
gds = "$eco_build/final/sfbc_decoder.gds"

# A metal-only change: the start is the release 1.3 layout of this outline, rebuilt by the same make run.
# The block's boundary, its clock trees and every cell in its place stay, fillers and decoupling cells too;
# the layers above the patch's highest, with their vias and fill, stay as they were.
[frozen]
start = "build/flow_compact/final/sfbc_decoder.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The outline's release goals (setup +0.80 ns, hold +0.05 ns, power 48.2 mW) stand in its limits file

# Stream at the air interface's pace, stops, resets and BIST between subframes, with the patched random reads
[[extra_bench]]
top = "sfbc_decoder_pace_tb"
files = ["$eco_build/src/tests/pace/sfbc_decoder_pace_tb.sv"]
plusargs = ["+test=pace +seed=1", "+test=stops +seed=1", "+test=stops +seed=2", "+test=core_reset +seed=1",
            "+test=core_reset +seed=2", "+test=register_reset +seed=1", "+test=register_reset +seed=2",
            "+test=both_resets +seed=1", "+test=both_resets +seed=2", "+test=bist_exit +seed=1"]

# Edges that the clock gates pass while the block works and waits, register writes right after a register
# reset in test mode, and the patched read check
[[extra_bench]]
top = "sfbc_decoder_gates_tb"
files = ["$eco_build/src/tests/gates/sfbc_decoder_gates_tb.sv"]
plusargs = ["+test=gates +seed=1", "+test=test_mode +seed=1"]
