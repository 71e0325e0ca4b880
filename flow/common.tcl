# Views, constraints and checks common to the layout stages

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set build $::env(FLOW_BUILD)
set design sfbc_decoder
# Functional constraints: the 115 MHz parts' locked file, or a speed grade's own (FLOW_FUNC_SDC)
set func_sdc [expr {[info exists ::env(FLOW_FUNC_SDC)] && $::env(FLOW_FUNC_SDC) ne "" ?
    $::env(FLOW_FUNC_SDC) : "constraints/${design}_func.sdc"}]

source flow/settings.tcl

namespace eval ::flow {}

proc read_views {{with_lef 1}} {
    global platform sram_views macro_cells
    if {$with_lef} {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach cell $macro_cells { read_lef $sram_views/lef/$cell.lef }
    }
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach cell $macro_cells { read_liberty $sram_views/lib/${cell}_slow_1p08V_125C.lib }
}

# An SDC file in which every object named must exist: a pattern that matches nothing stops the stage
proc read_sdc_checked {file} {
    set commands {get_ports get_pins get_cells get_nets get_clocks}
    foreach command $commands {
        rename $command ::flow::unchecked_$command
        proc $command {args} [string map [list COMMAND $command] {
            set patterns [lindex $args end]
            set options [lrange $args 0 end-1]
            if {"-of_objects" ni $options && "-quiet" ni $options} {
                foreach pattern $patterns {
                    if {![llength [::flow::unchecked_COMMAND -quiet {*}$options [list $pattern]]]} {
                        error "constraints: COMMAND $pattern matches nothing"
                    }
                }
            }
            ::flow::unchecked_COMMAND {*}$args
        }]
    }
    try {
        read_sdc $file
    } finally {
        foreach command $commands {
            rename $command {}
            rename ::flow::unchecked_$command $command
        }
    }
}

# Functional constraints with scan enable left free, so that repair sees the scan paths
proc read_constraints {} {
    global func_sdc
    set ::flow_scan_enable_free 1
    read_sdc_checked $func_sdc
    source $::platform/setRC.tcl
}

# Slow and fast corners for the stages from the clock tree on: standard cells, then the SRAMs
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
proc read_corner_views {} {
    global platform sram_views macro_cells corners
    define_corners {*}[dict keys $corners]
    dict for {corner names} $corners {
        lassign $names cells macros
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
        foreach cell $macro_cells { read_liberty -corner $corner $sram_views/lib/${cell}_$macros.lib }
    }
}

# A stage after the clock tree: both corners, propagated clocks, port delays from the mean clock arrival
proc load_clocked_stage {name} {
    global build
    set ::clock_tree_built 1
    read_corner_views
    read_db $build/$name.odb
    read_constraints
}

proc load_stage {name} {
    global build
    read_views 0
    read_db $build/$name.odb
    read_constraints
}

proc save_stage {name {def 0}} {
    global build
    write_db $build/$name.odb
    if {$def} { write_def $build/$name.def }
}

# Settings of the place-and-route tool that OpenROAD lacks stand in the file that PNR_HOOKS names; a hook that
# the file leaves out does nothing
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }
proc pnr_hook {name} {
    if {[info commands ::pnr_hook_$name] ne ""} { ::pnr_hook_$name }
}

proc stop {message} {
    puts stderr "Error: $message"
    exit 1
}
