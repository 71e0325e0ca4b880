# The kit's density rules on the compact outline's filled hand-off GDS, run alone by make drc-density
# OUTLINE=compact. The main deck runs with them; the extra rules have their own run.
name = "sfbc_decoder_compact-density"
include = ["signoff/sfbc_decoder_compact.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "design.json"

[decks]
density = true
extra_rules = false

[files]
synth = "build/flow_compact/synth/sfbc_decoder.v"
def = "build/flow_compact/final/sfbc_decoder.def"
gds = "build/flow_compact/final/sfbc_decoder.gds"
