# The kit's DRC with its extra rules on the final GDS of the 122.88 MHz grade, run alone by make drc-extra GRADE=122m
name = "sfbc_decoder_122m"
include = ["signoff/sfbc_decoder_122m.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_122m_modes.toml"]
design = "design_122m.json"

[files]
synth = "build/flow_122m/synth/sfbc_decoder.v"
def = "build/flow_122m/final/sfbc_decoder.def"
gds = "build/flow_122m/final/sfbc_decoder.gds"
