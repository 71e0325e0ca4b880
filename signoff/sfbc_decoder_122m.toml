# Sign-off configuration of release 1.5, the 122.88 MHz speed grade in the requirement's outline: release 1.4's
# RTL and benches (the locked sources with the patches of eco/, in copies under build/flow_122m/src), synthesized
# and laid out again at the grade's clocks, with the same outline, pins and pin order as release 1.4's layout
include = ["signoff/sfbc_decoder_122m.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_122m_modes.toml"]
design = "design_122m.json"

# The kit's extra DRC rules have their own run, beside this one
[decks]
extra_rules = false

[files]
synth = "build/flow_122m/synth/sfbc_decoder.v"
def = "build/flow_122m/final/sfbc_decoder.def"
gds = "build/flow_122m/final/sfbc_decoder.gds"

# Stream at the air interface's pace, stops, resets and BIST between subframes, with release 1.4's patched reads
[[extra_bench]]
top = "sfbc_decoder_pace_tb"
files = ["build/flow_122m/src/tests/pace/sfbc_decoder_pace_tb.sv"]
plusargs = ["+test=pace +seed=1", "+test=stops +seed=1", "+test=stops +seed=2", "+test=core_reset +seed=1",
            "+test=core_reset +seed=2", "+test=register_reset +seed=1", "+test=register_reset +seed=2",
            "+test=both_resets +seed=1", "+test=both_resets +seed=2", "+test=bist_exit +seed=1"]

# Edges that the clock gates pass while the block works and waits, register writes right after a register
# reset in test mode, and release 1.4's patched read check
[[extra_bench]]
top = "sfbc_decoder_gates_tb"
files = ["build/flow_122m/src/tests/gates/sfbc_decoder_gates_tb.sv"]
plusargs = ["+test=gates +seed=1", "+test=test_mode +seed=1"]
