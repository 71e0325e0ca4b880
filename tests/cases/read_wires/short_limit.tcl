# A capacitance limit below the smallest read wire of any layout
set read_wire_cap_max 1.0
