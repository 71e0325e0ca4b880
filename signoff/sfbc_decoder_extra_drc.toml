# The kit's DRC with its extra rules on the final GDS, run alone by make drc-extra
name = "sfbc_decoder"
include = ["signoff/sfbc_decoder.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/sfbc_decoder.v"
def = "build/flow/final/sfbc_decoder.def"
gds = "build/flow/final/sfbc_decoder.gds"
