name,figure,value
sfbc_decoder,bench_cycles,14413
sfbc_decoder,bench_elements_per_kcycle,1000
sfbc_decoder,bench_input_stall_cycles,0
sfbc_decoder,cell_area_um2,1.16373e+06
sfbc_decoder,core_area_um2,3.2423e+06
sfbc_decoder,die_area_um2,3.32308e+06
sfbc_decoder,excepted_endpoints,0
sfbc_decoder,exceptions,4
sfbc_decoder,hold_slack_ns,0.071701
sfbc_decoder,period_ns,8.695
sfbc_decoder,power_mw,48.1835
sfbc_decoder,setup_slack_ns,1.18098
sfbc_decoder,synth_cells,57598
sfbc_decoder,timed_endpoints,40778
sfbc_decoder,wire_length_um,3.89889e+06
sfbc_decoder_122m,bench_cycles,14417
sfbc_decoder_122m,bench_elements_per_kcycle,1000
sfbc_decoder_122m,bench_input_stall_cycles,0
sfbc_decoder_122m,cell_area_um2,1.16272e+06
sfbc_decoder_122m,core_area_um2,3.2423e+06
sfbc_decoder_122m,die_area_um2,3.32308e+06
sfbc_decoder_122m,excepted_endpoints,0
sfbc_decoder_122m,exceptions,4
sfbc_decoder_122m,hold_slack_ns,0.07295
sfbc_decoder_122m,period_ns,8.138
sfbc_decoder_122m,power_mw,51.2728
sfbc_decoder_122m,setup_slack_ns,1.10679
sfbc_decoder_122m,synth_cells,57685
sfbc_decoder_122m,timed_endpoints,40778
sfbc_decoder_122m,wire_length_um,3.87482e+06
sfbc_decoder_compact,bench_cycles,14413
sfbc_decoder_compact,bench_elements_per_kcycle,1000
sfbc_decoder_compact,bench_input_stall_cycles,0
sfbc_decoder_compact,cell_area_um2,1.15049e+06
sfbc_decoder_compact,core_area_um2,2.5806e+06
sfbc_decoder_compact,die_area_um2,2.65274e+06
sfbc_decoder_compact,excepted_endpoints,0
sfbc_decoder_compact,exceptions,4
sfbc_decoder_compact,hold_slack_ns,0.086622
sfbc_decoder_compact,period_ns,8.695
sfbc_decoder_compact,power_mw,48.0669
sfbc_decoder_compact,setup_slack_ns,1.13341
sfbc_decoder_compact,synth_cells,57598
sfbc_decoder_compact,timed_endpoints,40778
sfbc_decoder_compact,wire_length_um,3.76718e+06
sfbc_decoder_compact_eco2,bench_cycles,14417
sfbc_decoder_compact_eco2,bench_elements_per_kcycle,1000
sfbc_decoder_compact_eco2,bench_input_stall_cycles,0
sfbc_decoder_compact_eco2,cell_area_um2,1.15049e+06
sfbc_decoder_compact_eco2,core_area_um2,2.5806e+06
sfbc_decoder_compact_eco2,die_area_um2,2.65274e+06
sfbc_decoder_compact_eco2,excepted_endpoints,0
sfbc_decoder_compact_eco2,exceptions,4
sfbc_decoder_compact_eco2,hold_slack_ns,0.086622
sfbc_decoder_compact_eco2,period_ns,8.695
sfbc_decoder_compact_eco2,power_mw,48.0528
sfbc_decoder_compact_eco2,setup_slack_ns,1.13341
sfbc_decoder_compact_eco2,synth_cells,57813
sfbc_decoder_compact_eco2,timed_endpoints,40778
sfbc_decoder_compact_eco2,wire_length_um,3.76857e+06
sfbc_decoder_eco2,bench_cycles,14417
sfbc_decoder_eco2,bench_elements_per_kcycle,1000
sfbc_decoder_eco2,bench_input_stall_cycles,0
sfbc_decoder_eco2,cell_area_um2,1.16373e+06
sfbc_decoder_eco2,core_area_um2,3.2423e+06
sfbc_decoder_eco2,die_area_um2,3.32308e+06
sfbc_decoder_eco2,excepted_endpoints,0
sfbc_decoder_eco2,exceptions,4
sfbc_decoder_eco2,hold_slack_ns,0.071701
sfbc_decoder_eco2,period_ns,8.695
sfbc_decoder_eco2,power_mw,48.1695
sfbc_decoder_eco2,setup_slack_ns,1.18098
sfbc_decoder_eco2,synth_cells,57813
sfbc_decoder_eco2,timed_endpoints,40778
sfbc_decoder_eco2,wire_length_um,3.90069e+06
