# The kit's density rules on the filled GDS of the 122.88 MHz grade, run alone by make drc-density GRADE=122m. The
# main deck runs with them; the extra rules have their own run.
name = "sfbc_decoder_122m-density"
include = ["signoff/sfbc_decoder_122m.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_122m_modes.toml"]
design = "design_122m.json"

[decks]
density = true
extra_rules = false

[files]
synth = "build/flow_122m/synth/sfbc_decoder.v"
def = "build/flow_122m/final/sfbc_decoder.def"
gds = "build/flow_122m/final/sfbc_decoder.gds"
