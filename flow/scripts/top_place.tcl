source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/top_vt.tcl
set_thread_count $::env(THREADS)

# DESIGN
# The head's slow view once its flow has written one.
if {$::env(HEAD_LIB) ne ""} {
  read_liberty $::env(HEAD_LIB)
}
read_db $::env(INPUT_DB)
set_flow_rules
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# The regions guide global placement only. They are removed before repair, so
# that buffers and the clock tree may go wherever their nets run.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to the pin.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# Long spine nets (the pass-through crosses the die) get buffers here. The
# heads' views set no slew or capacitance limit on their pins, so a net
# between two heads is repaired only for its length: the scan hop from u_head3
# to u_head4 crosses the die, and unbuffered it reached 3.5 ns of slew and
# missed setup by 656 ps. Wires longer than 150 um get repeaters. Both
# modes hold scan_en constant, so repair would leave its 7,800 loads on one
# net. It is released for this repair only and then held at 0 again.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
repair_design -max_wire_length 150
unset_input_delay -clock clk [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# SETUP REPAIR
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement -verbose

# VT RECOVERY
# The margin covers what the clock tree and routing take from setup.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
recover_vt 50 -placement
report_vt_share

# New buffers join the supplies.
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
