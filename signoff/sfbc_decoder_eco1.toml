# Sign-off configuration of release 1.1: the ECO on the routed release 1.0 layout (eco/eco1.tcl), held to the
# same limits, to the frozen parts of the release 1.0 layout and to targets of its own
include = ["signoff/sfbc_decoder.limits.toml", "signoff/sfbc_decoder_common.toml"]

# The extra DRC rules have their own run (make LAYOUT=eco1 drc-extra), as for the base layout
[decks]
extra_rules = false

[files]
synth = "build/flow/synth/sfbc_decoder.v"
def = "build/flow/eco1/final/sfbc_decoder.def"
gds = "build/flow/eco1/final/sfbc_decoder.gds"

# The ECO starts from the routed release 1.0 layout, whose metal fill is drawn into its GDS alone, so that its
# DEF is the layout before fill. The block's boundary, its clock trees and its logic stay; only sizes and
# buffers of the timing changes may differ.
[frozen]
start = "build/flow/final/sfbc_decoder.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# Targets of release 1.1
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.80

[[goal]]
figure = "hold_slack_ns"
min = 0.05
