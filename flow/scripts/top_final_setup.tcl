# The session of the top's final rounds (route_final): the routing session,
# and the derate of the heads' timing models (lae_top.views.sdc), so that the
# repairs on extracted wires see hold out of the heads as flat timing does.
source $::env(FLOW_SCRIPTS)/top_route_setup.tcl
read_sdc $::env(VIEWS_SDC_FILE)

# HOLD INTO THE HEADS
# The models' hold checks at the heads' input pins read better than flat
# timing of both netlists: on the top whose final rounds first ran with the
# derate above, u_head5/cmd_flags[0] read +7.95 ps at FF through the model
# and -1.34 ps flat (its check 136.0 ps after the clock pin in the model,
# 144.8 ps flat). The timing round therefore repairs hold into the heads
# with 10 ps more than the top's own 8 ps of hold uncertainty, on the heads'
# clock pins only; the other rounds, the reports and sign-off keep the
# constraints as they are.
if {$::env(FINAL_REPAIR) eq "timing"} {
  set head_clock_pins [get_pins {u_head0/clk u_head1/clk u_head2/clk u_head3/clk u_head4/clk u_head5/clk u_head6/clk u_head7/clk}]
  if {[llength $head_clock_pins] != 8} {
    error "the heads' clock pins were not found"
  }
  set_clock_uncertainty -hold 18 $head_clock_pins
}
