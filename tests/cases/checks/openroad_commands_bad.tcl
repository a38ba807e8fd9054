# Bad case of the OpenROAD command check: an option and a command that OpenROAD lacks, and a command
# whose name comes from a variable. The check must fail on all three.
set_cts_config -leaf_gates [get_cells tap_*]
if {[info exists ::routed]} {
  repair_routed_timing -setup_margin 0
}
set command estimate_parasitics
$command -placement
