# The kit's DRC with its extra rules on the compact outline's final GDS, run alone by make drc-extra OUTLINE=compact
name = "sfbc_decoder_compact"
include = ["signoff/sfbc_decoder_compact.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "design.json"

[files]
synth = "build/flow_compact/synth/sfbc_decoder.v"
def = "build/flow_compact/final/sfbc_decoder.def"
gds = "build/flow_compact/final/sfbc_decoder.gds"
