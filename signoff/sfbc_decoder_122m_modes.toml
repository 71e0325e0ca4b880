# Modes of the 122.88 MHz grade (release 1.5): its own functional constraints, which differ from the 115 MHz
# parts' in the two clock periods alone, and the locked shift constraints at 25 MHz
[[mode]]
name = "func"
sdc = ["constraints/sfbc_decoder_122m_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfbc_decoder_shift.sdc"]
