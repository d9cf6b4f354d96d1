# The session of the top's final rounds (route_final): the routing session,
# and the derate of the heads' timing models (lae_top.views.sdc), so that the
# repairs on extracted wires see hold out of the heads as flat timing does.
source $::env(FLOW_SCRIPTS)/top_route_setup.tcl
read_sdc $::env(VIEWS_SDC_FILE)
