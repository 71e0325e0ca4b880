# The kit's DRC with its extra rules on the final GDS of release 1.4's ECO layout in the requirement's outline, run
# alone by make drc-extra LAYOUT=eco2
name = "sfbc_decoder_eco2"
include = ["signoff/sfbc_decoder.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "build/flow/eco2/src/design.json"

[files]
synth = "build/flow/eco2/synth/sfbc_decoder.v"
def = "build/flow/eco2/final/sfbc_decoder.def"
gds = "build/flow/eco2/final/sfbc_decoder.gds"
