# Sign-off configuration of the SFBC receive decoder in the compact outline: the same RTL, constraints and
# benches as the requirement's outline, laid out in at most 80 % of its die
include = ["signoff/sfbc_decoder_compact.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "design.json"

# The kit's extra DRC rules have their own run (make drc-extra OUTLINE=compact)
[decks]
extra_rules = false

[files]
synth = "build/flow_compact/synth/sfbc_decoder.v"
def = "build/flow_compact/final/sfbc_decoder.def"
gds = "build/flow_compact/final/sfbc_decoder.gds"

# Stream at the air interface's pace, stops, resets and BIST between subframes
[[extra_bench]]
top = "sfbc_decoder_pace_tb"
files = ["tests/pace/sfbc_decoder_pace_tb.sv"]
plusargs = ["+test=pace +seed=1", "+test=stops +seed=1", "+test=stops +seed=2", "+test=core_reset +seed=1",
            "+test=core_reset +seed=2", "+test=register_reset +seed=1", "+test=register_reset +seed=2",
            "+test=both_resets +seed=1", "+test=both_resets +seed=2", "+test=bist_exit +seed=1"]

# Edges that the clock gates pass while the block works and waits, and register writes right after a
# register reset in test mode
[[extra_bench]]
top = "sfbc_decoder_gates_tb"
files = ["tests/gates/sfbc_decoder_gates_tb.sv"]
plusargs = ["+test=gates +seed=1", "+test=test_mode +seed=1"]
