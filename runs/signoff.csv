name,figure,value
lae_head,bench_conv_macs_per_cycle,192
lae_head,bench_conv_macs_per_cycle_kh10,164
lae_head,bench_conv_macs_per_cycle_kh11,171
lae_head,bench_conv_macs_per_cycle_kh14,187
lae_head,bench_conv_macs_per_cycle_kh15,192
lae_head,bench_tile_to_round_cycles,125
lae_head,bench_token_layer_cycles,128
lae_head,cell_area_um2,8460.45
lae_head,core_area_um2,30469.3
lae_head,die_area_um2,31184.4
lae_head,excepted_endpoints,0
lae_head,exceptions,2
lae_head,hold_slack_ns,0.004921
lae_head,period_ns,1.25
lae_head,power_mw,55.458
lae_head,setup_slack_ns,0.180379
lae_head,synth_cells,54595
lae_head,timed_endpoints,34088
lae_head,wire_length_um,470009
lae_head_eco,bench_conv_macs_per_cycle,192
lae_head_eco,bench_conv_macs_per_cycle_kh10,164
lae_head_eco,bench_conv_macs_per_cycle_kh11,171
lae_head_eco,bench_conv_macs_per_cycle_kh14,187
lae_head_eco,bench_conv_macs_per_cycle_kh15,192
lae_head_eco,bench_tile_to_round_cycles,125
lae_head_eco,bench_token_layer_cycles,128
lae_head_eco,cell_area_um2,8476.02
lae_head_eco,core_area_um2,30469.3
lae_head_eco,die_area_um2,31184.4
lae_head_eco,eco_cells,169
lae_head_eco,excepted_endpoints,0
lae_head_eco,exceptions,2
lae_head_eco,hold_slack_ns,0.004948
lae_head_eco,period_ns,1.25
lae_head_eco,power_mw,55.4974
lae_head_eco,setup_slack_ns,0.178199
lae_head_eco,synth_cells,55647
lae_head_eco,timed_endpoints,34096
lae_head_eco,wire_length_um,472159
lae_top,bench_conv_macs_per_cycle,192
lae_top,bench_conv_macs_per_cycle_kh10,164
lae_top,bench_conv_macs_per_cycle_kh11,171
lae_top,bench_conv_macs_per_cycle_kh14,187
lae_top,bench_conv_macs_per_cycle_kh15,192
lae_top,bench_tile_to_round_cycles,125
lae_top,bench_token_layer_cycles,128
lae_top,cell_area_um2,9453.85
lae_top,core_area_um2,310578
lae_top,die_area_um2,312158
lae_top,excepted_endpoints,1244
lae_top,exceptions,16
lae_top,hold_slack_ns,0.006192
lae_top,max_delays_ns,1.25
lae_top,period_ns,1.25
lae_top,power_mw,467.275
lae_top,setup_slack_ns,0.005118
lae_top,synth_cells,41379
lae_top,timed_endpoints,36854
lae_top,wire_length_um,1.00232e+06
lae_top_eco,bench_conv_macs_per_cycle,192
lae_top_eco,bench_conv_macs_per_cycle_kh10,164
lae_top_eco,bench_conv_macs_per_cycle_kh11,171
lae_top_eco,bench_conv_macs_per_cycle_kh14,187
lae_top_eco,bench_conv_macs_per_cycle_kh15,192
lae_top_eco,bench_tile_to_round_cycles,125
lae_top_eco,bench_token_layer_cycles,128
lae_top_eco,cell_area_um2,9453.85
lae_top_eco,core_area_um2,310578
lae_top_eco,die_area_um2,312158
lae_top_eco,excepted_endpoints,1244
lae_top_eco,exceptions,16
lae_top_eco,hold_slack_ns,0.006192
lae_top_eco,max_delays_ns,1.25
lae_top_eco,period_ns,1.25
lae_top_eco,power_mw,467.59
lae_top_eco,setup_slack_ns,0.005118
lae_top_eco,synth_cells,41379
lae_top_eco,timed_endpoints,36854
lae_top_eco,wire_length_um,1.00232e+06
