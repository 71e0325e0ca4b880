# Modes of the 115 MHz parts (releases 1.0 to 1.4, both outlines): the locked functional and shift constraints
[[mode]]
name = "func"
sdc = ["constraints/sfbc_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfbc_decoder_shift.sdc"]
