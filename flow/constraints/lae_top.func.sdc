# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pt_clk -period 1000 [get_ports pt_clk]
set_clock_uncertainty -setup 30 [get_clocks pt_clk]
set_clock_uncertainty -hold 8 [get_clocks pt_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Scan shift is off, and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {pt_in_data* pt_out_data*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set pt_outside [at_mean_arrival pt_clk]
set ring_outside [at_mean_arrival ring_clk]

# ingress
set ingress_inputs [get_ports {in_tdata* in_tvalid in_tlast}]
set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 500 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# egress
set egress_outputs [get_ports {out_tdata* out_tvalid out_tlast}]
set_output_delay {*}$core_outside -max 560 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 560 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]

# pass-through
set_input_delay {*}$pt_outside -max 500 [get_ports pt_in_data*]
set_input_delay {*}$pt_outside -min 0 [get_ports pt_in_data*]
set_output_delay {*}$pt_outside -max 500 [get_ports pt_out_data*]
set_output_delay {*}$pt_outside -min 0 [get_ports pt_out_data*]

# ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan
# In this mode the scan pins only reach deselected scan inputs. Each takes the
# budget of the functional pins of its chain's domain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$pt_outside -max 500 [get_ports {scan_in[8] scan_in[9]}]
set_input_delay {*}$pt_outside -min 0 [get_ports {scan_in[8] scan_in[9]}]
set_output_delay {*}$pt_outside -max 500 [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$pt_outside -min 0 [get_ports {scan_out[8] scan_out[9]}]

set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[10]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[10]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[10]}]

# RESETS
# rst_n and ring_rst_n are asynchronous and enter through two-stage
# synchronizers. Their delay to the first stage is bounded by one core period,
# and hold is not checked because the synchronizer resolves it.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The ring side holds address, write flag and data while its request crosses a
# two-stage synchronizer into the core. One core period bounds the request, and
# the data arrive within it, so they are stable when the synchronized request
# selects them. Hold is not checked across the asynchronous boundary.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge, the read data it qualifies and the core's synchronized reset
# cross into the ring domain, bounded the same way.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
