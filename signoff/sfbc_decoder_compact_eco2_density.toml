# The kit's density rules on the filled GDS of release 1.4's ECO layout in the compact outline, run alone by
# make drc-density LAYOUT=eco2. The main deck runs with them; the extra rules have their own run.
name = "sfbc_decoder_compact_eco2-density"
include = ["signoff/sfbc_decoder_compact.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "build/flow_compact/eco2/src/design.json"

[decks]
density = true
extra_rules = false

[files]
synth = "build/flow_compact/eco2/synth/sfbc_decoder.v"
def = "build/flow_compact/eco2/final/sfbc_decoder.def"
gds = "build/flow_compact/eco2/final/sfbc_decoder.gds"
