# One SRAM clocked after its capture registers, behind six delay cells (about 3 ns at the slow corner). The
# SRAMs hang above both gate levels of the tree and are clocked about 1.4 ns ahead of their capture registers.
foreach step {1 2 3 4 5 6} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins {u_buffer.g_bank[0].u_bank.u_macro/A_CLK} \
        -buffer_name late_sram_clock -net_name late_sram_clock
}
