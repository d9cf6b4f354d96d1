# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their delays take 10% each way in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Every scan flip-flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The head keeps its functional rule in shift: 45% of the period (4.5 ns) is
# outside at every port, which is tighter than the 3 ns of the top's scan pins.
# Hold takes no credit from the outside, as in functional mode.

# command
set command_inputs [get_ports {rst_n cmd_valid cmd_sel cmd_kind* cmd_addr* cmd_flags* cmd_data*}]
set_input_delay {*}$outside -max 4500 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 4500 [get_ports cmd_free*]
set_output_delay {*}$outside -min 0 [get_ports cmd_free*]

# result
set result_outputs [get_ports {res_valid res_last res_kind res_data*}]
set_input_delay {*}$outside -max 4500 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 4500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# scan
set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test mode
# test_mode is not read inside the head. It is constrained only so that no
# input is left free.
set_input_delay {*}$outside -max 4500 [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]
