name,figure,value
lae_top,bench_conv_macs_per_cycle,192
lae_top,bench_token_layer_cycles,128
lae_top,cell_area_um2,9326.59
lae_top,core_area_um2,300248
lae_top,die_area_um2,301807
lae_top,excepted_endpoints,1242
lae_top,exceptions,16
lae_top,hold_slack_ns,-0.021
lae_top,max_delays_ns,1.25
lae_top,period_ns,1.25
lae_top,setup_slack_ns,-0.039459
lae_top,synth_cells,41384
lae_top,timed_endpoints,36854
lae_top,wire_length_um,981108
