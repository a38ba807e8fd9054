set ::corners {ss ff}
set ::modes {func shift}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_2_hold

set reports $::results/reports
file mkdir $reports

# first route and the congestion it shows
foreach {layer adjustment} $::layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion_5_1.rpt -verbose
estimate_parasitics -global_routing

# repair on the routed estimates, then route again over the changes
repair_design -max_wire_length $::max_wire_length -slew_margin $::slew_margin -cap_margin $::cap_margin
unset_dont_use [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
repair_timing_missed_hold -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -max_buffer_percent $::hold_buffer_percent
repair_design -max_wire_length $::max_wire_length -slew_margin $::slew_margin -cap_margin $::cap_margin
detailed_placement -max_displacement $::max_displacement
check_placement -verbose
global_route -congestion_report_file $reports/congestion_5_1.rpt -verbose
estimate_parasitics -global_routing

report_worst_slack -min
report_worst_slack -max

global_connect
save_stage 5_1_grt
