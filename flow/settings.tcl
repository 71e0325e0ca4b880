# Layout settings by stage

# Outline, chosen by FLOW_OUTLINE: the requirement's outline, or the compact derivative in at most 80 % of its die
set outline [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "requirement"}]
set core_aspect 1.6
# Die margin: whole sites (0.48 um) in x and whole rows (3.78 um) in y, so the rows start on the die's grid
set core_margin_x 10.08
set core_margin_y 11.34
switch -- $outline {
    requirement {
        # Frozen with the RTL: the core was sized from the synthesized netlist at 52% starting utilization and
        # an aspect of 1.6, and keeps these figures whatever later synthesis runs give
        set core_utilization 0.52
        set core_width 2275.20
        set core_height 1425.06
        # The scan and BIST window between the grid pairs
        set south_window middle
        set pin_layer_south Metal2
        # The placer keeps every read capture register within 60 um of its macro pin
        set capture_registers_at_pins 0
        # No power recovery after the setup-margin rounds
        set power_recovery_margin ""
        # Metal fill 0.8 um from the shapes of its layer, nearly twice MFil.c, for less capacitance on the wires;
        # at 1.0 um Metal2 reached only 34.9 %, under the global density of Mn.j
        set metal_fill_keep_out 0.8
    }
    compact {
        # The largest core in whole rows and sites at 1.6:1 whose die stays within 2,658,400 um2: 4,233 sites
        # by 336 rows. It starts at about 65 % utilization, not the requirement's 52 %.
        set core_width 2031.84
        set core_height 1270.08
        # The scan and BIST window between the grid pairs, 365 um wide for 227 pins. On Metal2 alone their
        # wires take most of that layer's global-route capacity across the window, so they alternate with Metal4.
        set south_window middle
        set pin_layer_south {Metal2 Metal4}
        # The placer pulls read capture registers up to 260 um from their macro pins, so they are fixed in front
        # of them before placement
        set capture_registers_at_pins 1
        # The rounds leave this layout 1.45 ns of setup slack but 0.17 mW over the workload power target, so
        # cells with slack to spare are made smaller afterwards, down to 0.5 ns with 25 % more capacitance
        set power_recovery_margin 0.5
        # The denser wires leave less room for fill: at 0.8 um Metal2 reached 30.1 % and Metal3 31.5 %, under the
        # 35 % of Mn.j, and at 0.42 um (MFil.c) 36.8 % and 37.8 %. The fill keeps a little more than MFil.c, so
        # that moving a shape onto the manufacturing grid cannot take it under the rule.
        set metal_fill_keep_out 0.45
    }
    default {
        error "unknown outline '$outline': requirement or compact"
    }
}

# Speed grade, chosen by FLOW_GRADE: empty for the 115 MHz parts, 122m for release 1.5's grade in the
# requirement's outline, which differs from that outline's settings here alone
set capture_registers_firm_from_clock_tree 0
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "122m"} {
    # The legalization after the clock tree moved one of the grade's read capture registers from 52.5 to 61.6 um
    # from its macro pin (run 26), over the 60 um that the floorplan check holds. From the clock tree on, the
    # capture registers stay where placement put them. Fixing them in front of their pins before placement, as
    # the compact outline does, cost the grade 0.17 ns of setup slack and 0.25 ns of the margin with 25 % more
    # capacitance after the margin rounds (run 27).
    set capture_registers_firm_from_clock_tree 1
}

# Macros
set macro_halo_pin_side 30.0
set macro_halo_other_sides 2.0
# Gaps between macros, or between a macro and the core edge, that are narrower than this get a placement
# blockage, unless a macro's pin row faces the gap: its capture registers, delay cells and tie cells need those rows
set channel_min_width 40.0

# Pins
set pin_order_file flow/north_pin_order.txt
set pin_layer_north Metal4
set pin_layer_west Metal3
set pin_pitch_min 2.0

# Routing
set routing_layers Metal1-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 4.0
set core_strap_pitch 75.6
set core_strap_offset 20.0
set mesh_layer Metal5
set macro_strap_width 4.0
set macro_strap_pitch 40.0

# Scan
set scan_cells {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains {clk 8 axil_clk 1}

# Placement
set place_density 0.65
# Kept from repair: clock gates (hand-instantiated only), hold-only delay cells, cells for other supplies,
# probes and fill, tri-state drivers, and cells whose pins crowd the tracks
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp
    sg13g2_ebufn* sg13g2_einvn* sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2
}
