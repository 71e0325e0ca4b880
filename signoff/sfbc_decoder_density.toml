# The kit's density rules on the filled hand-off GDS, run alone by make drc-density. The main deck runs
# with them; the extra rules have their own run (make drc-extra).
name = "sfbc_decoder-density"
include = ["signoff/sfbc_decoder.limits.toml", "signoff/sfbc_decoder_common.toml"]

[decks]
density = true
extra_rules = false

# The layout: the base one by default; make passes -D final=... for the ECO's
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/synth/sfbc_decoder.v"
def = "$final/sfbc_decoder.def"
gds = "$final/sfbc_decoder.gds"
