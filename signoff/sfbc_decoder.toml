# Sign-off configuration of the SFBC receive decoder, a flat block with seven SRAM macros: the base layout,
# release 1.0
include = ["signoff/sfbc_decoder.limits.toml", "signoff/sfbc_decoder_common.toml"]

# The kit's extra DRC rules run on one core and take 40 minutes at this size, so the whole run leaves them
# to their own run (make drc-extra, signoff/sfbc_decoder_extra_drc.toml); the main deck runs in full
[decks]
extra_rules = false

[files]
synth = "build/flow/synth/sfbc_decoder.v"
def = "build/flow/final/sfbc_decoder.def"
gds = "build/flow/final/sfbc_decoder.gds"
