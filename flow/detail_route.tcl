set ::corners {ss ff}
set ::modes {func shift}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 5_1_grt

set reports $::results/reports
file mkdir $reports

# fill before routing
# The decap cells carry M1 shapes of their own, so they go in before the router and it sees them.
filler_placement $::filler_cells
global_connect
check_placement -verbose

foreach {layer adjustment} $::layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion_5_2.rpt

lassign [split $::signal_layers -] bottom top
route_in_time $::route_time_limit -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1

# hold and setup on extracted wires, in both modes at both corners
unset_dont_use [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
# The margin is wider here, because sign-off read hold up to 7 ps worse, from its own extraction
# and from the port budgets' reference registers, which it picks for each corner alone.
repair_routed_design -setup_margin 0 -hold_margin $::routed_hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
check_placement -verbose

save_stage 5_2_route
