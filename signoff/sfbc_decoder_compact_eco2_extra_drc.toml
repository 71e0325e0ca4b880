# The kit's DRC with its extra rules on the final GDS of release 1.4's ECO layout in the compact outline, run
# alone by make drc-extra LAYOUT=eco2
name = "sfbc_decoder_compact_eco2"
include = ["signoff/sfbc_decoder_compact.limits.toml", "signoff/sfbc_decoder_common.toml",
           "signoff/sfbc_decoder_modes.toml"]
design = "build/flow_compact/eco2/src/design.json"

[files]
synth = "build/flow_compact/eco2/synth/sfbc_decoder.v"
def = "build/flow_compact/eco2/final/sfbc_decoder.def"
gds = "build/flow_compact/eco2/final/sfbc_decoder.gds"
