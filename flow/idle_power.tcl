# Power of the routed block over the idle window of the final netlist's simulation, typical corner, by group

source flow/common.tcl
source flow/layout_views.tcl
set ::clock_tree_built 1
set vcd $::env(IDLE_VCD)
set out $::env(IDLE_OUT)
lassign $::env(IDLE_WINDOW_PS) window_from window_to
set scope $::env(IDLE_SCOPE)
file mkdir $out

# Typical corner with the routed parasitics
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach cell $macro_cells { read_liberty $sram_views/lib/${cell}_typ_1p20V_25C.lib }
read_db $layout_db
read_sdc $final/${design}_typical.view.sdc
read_spef $final/${design}_typical.spef
set block [ord::get_db_block]

# Activity of the window alone
read_vcd -nets -scope $scope -begin_time $window_from -end_time $window_to $vcd
report_activity_annotation

# Clock structure
# Every cell reached from a clock port through buffers, inverters and clock gates, and whether a gate lies
# above it. A gate's own cell belongs to the part of the tree that feeds its clock input.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set tree_masters {sg13g2_buf_* sg13g2_inv_*}
proc is_tree_cell {master} {
    foreach pattern $::tree_masters { if {[string match $pattern $master]} { return 1 } }
    return 0
}
set class {}
set gate_levels {}
set queue {}
foreach port {clk axil_clk} {
    lappend queue [list [[$block findBTerm $port] getNet] 0]
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $class $name]} continue
        if {[[$inst getMaster] isBlock]} {
            dict set class $name macro
        } elseif {$master in $gate_masters && $pin eq "CLK"} {
            dict set class $name [expr {$level ? "gated_tree" : "free_tree"}]
            dict set gate_levels $name [expr {$level + 1}]
            lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
        } elseif {[is_tree_cell $master]} {
            dict set class $name [expr {$level ? "gated_tree" : "free_tree"}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $level] }
            }
        } elseif {$pin eq "CLK"} {
            dict set class $name [expr {$level ? "gated_register" : "free_register"}]
        } else {
            stop "clock net [$net getName] reaches [$name]/$pin ($master), which is neither a clock pin nor a tree cell"
        }
    }
}

# Port registers: free registers that a data port reaches, or that reach one, through logic alone
set clock_and_test {clk axil_clk rst_n axil_rst_n scan_en test_mode}
set inputs [lmap port [get_ports -quiet *] {
    set name [get_full_name $port]
    expr {[get_property $port direction] eq "input" && $name ni $clock_and_test ? $port : [continue]}
}]
set port_registers {}
# One port at a time: a walk from the whole list returned only a few of the registers
foreach port $inputs {
    foreach pin [get_fanout -from $port -endpoints_only -trace_arcs enabled] {
        if {[$pin instance] ne "NULL"} { dict set port_registers [get_full_name [$pin instance]] 1 }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -trace_arcs enabled] {
        if {[$pin instance] ne "NULL"} { dict set port_registers [get_full_name [$pin instance]] 1 }
    }
}

# Power of every cell
set json_file $out/instances.json
report_power -instances [get_cells *] -digits 6 -format json > $json_file
set handle [open $out/classes.tsv w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $class $name]} {
        set group [dict get $class $name]
        # The database escapes brackets in names, the timer does not
        if {$group eq "free_register" && [dict exists $port_registers [string map {\\ ""} $name]]} {
            set group port_register
        }
    } elseif {[string match sg13g2_decap* $master] || [string match sg13g2_fill* $master]} {
        set group decap
    } else {
        set group logic
    }
    puts $handle "$name\t$master\t$group"
}
close $handle

# Clock gates with the net of their gated clock and their level
set handle [open $out/gates.tsv w]
dict for {name level} $gate_levels {
    set net [[[$block findInst $name] findITerm GCLK] getNet]
    puts $handle "$name\t[$net getName]\t$level"
}
close $handle
puts "idle power: [dict size $class] clock structure cells, [dict size $gate_levels] clock gates,\
    [dict size $port_registers] port register candidates"
report_power
