# The kit's DRC with its extra rules on the final GDS, run alone by make drc-extra
name = "sfbc_decoder"
include = ["signoff/sfbc_decoder.limits.toml", "signoff/sfbc_decoder_common.toml"]

# The layout: the base one by default; make passes -D final=... for the ECO's
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/synth/sfbc_decoder.v"
def = "$final/sfbc_decoder.def"
gds = "$final/sfbc_decoder.gds"
