# sfbc_decoder, functional mode of the 122.88 MHz speed grade (release 1.5)
#
# The clock periods are the only difference from sfbc_decoder_func.sdc: the core clock at 122.88 MHz
# (4 x 30.72 MHz) and the register clock at half of it. The port budgets stay in nanoseconds, as the
# specification's section "Speed grade 122.88 MHz" gives them, and the common constraints are the same file.

# Clocks, one source with rising edges aligned
create_clock -name clk -period 8.138 [get_ports clk]
create_clock -name axil_clk -period 16.276 [get_ports axil_clk]

# Reset synchronizers are in use in functional mode
set_case_analysis 0 [get_ports test_mode]

# The layout steps set ::flow_scan_enable_free, so that scan enable gets a buffer tree and the shift paths
# get hold repair
if {!([info exists ::flow_scan_enable_free] && $::flow_scan_enable_free)} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# Budgets: interface {input/output delay, driver, load in pF}
array set port_budget {
    stream_in  {3.5 sg13g2_buf_4 0.010}
    stream_out {4.3 sg13g2_buf_4 0.020}
    registers  {9.6 sg13g2_buf_2 0.010}
    other      {4.3 sg13g2_buf_2 0.010}
}

source [file join [file dirname [info script]] sfbc_decoder_common.sdc]
