# Sign-off configuration of the SFBC receive decoder, a flat block with seven SRAM macros
include = ["signoff/sfbc_decoder.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "design.json"

# The kit's extra DRC rules run on one core and take 40 minutes at this size, so the whole run leaves them
# to their own run (make drc-extra, signoff/sfbc_decoder_extra_drc.toml); the main deck runs in full
[decks]
extra_rules = false

[files]
synth = "build/flow/synth/sfbc_decoder.v"
def = "build/flow/final/sfbc_decoder.def"
gds = "build/flow/final/sfbc_decoder.gds"

# Targets of release 1.2: the setup and hold margins of release 1.1 kept, and the workload's power 2.5 %
# below release 1.1's 58.5 mW
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.80

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "power_mw"
max = 57.0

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
