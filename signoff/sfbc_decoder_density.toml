# The kit's density rules on the filled hand-off GDS, run alone by make drc-density. The main deck runs
# with them; the extra rules have their own run (make drc-extra).
name = "sfbc_decoder-density"
include = ["signoff/sfbc_decoder.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "design.json"

[decks]
density = true
extra_rules = false

[files]
synth = "build/flow/synth/sfbc_decoder.v"
def = "build/flow/final/sfbc_decoder.def"
gds = "build/flow/final/sfbc_decoder.gds"
