# Procedures that stand in for the commands and options of laypnr that OpenROAD does not have.
# The layout scripts in flow/ and scripts/ call only OpenROAD's commands and these procedures, and
# source this file through ROUTER_PROCS, which tools/tools.mk exports. README.rst in this folder
# lists each procedure, the step it serves and what a flow on OpenROAD alone would do in its place.
# Every procedure passes its arguments on unchanged and returns what the command returns.

# setup: estimates of wire parasitics that follow the extraction rules
proc read_extraction_rules {rules} {
  return [set_extraction_rules_file $rules]
}

# reports and checks: extraction for timing on routed wires
proc extract_for_timing {rules args} {
  return [extract_parasitics -ext_model_file $rules -for_timing {*}$args]
}

# placement: slew and capacitance repair that also buffers ports held by case analysis
proc repair_design_case_ports {args} {
  return [repair_design -case_ports {*}$args]
}

# placement report and stage reports: a trial global route of a copy, without changes
proc estimate_routability {args} {
  return [check_routability {*}$args]
}

# placement report: the worst late path of each failing register, as a table
proc write_failing_paths {args} {
  return [report_failing_paths {*}$args]
}

# clock trees: the SRAM tap buffers count as register leaves of the tree
proc mark_tree_leaves {cells} {
  return [set_cts_config -leaf_gates $cells]
}

# clock trees: trees built to a skew and a slew bound
proc build_clock_trees {max_skew max_slew args} {
  return [clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew {*}$args]
}

# clock trees: the SRAM tap feeds kept on their layers
proc keep_net_layers {layers nets} {
  return [set_net_routing -layers $layers $nets]
}

# placement, global route and clock trees: hold repair only at ends that miss the margin
proc repair_timing_missed_hold {args} {
  return [repair_timing {*}$args -hold_missed_only]
}

# detailed routing within a time limit
proc route_in_time {limit args} {
  return [detailed_route {*}$args -droute_time_limit $limit]
}

# detailed routing: repair of hold and setup on extracted wires, routing each round's changes; hold
# repair only at ends that miss the margin
proc repair_routed_design {args} {
  return [repair_routed_timing {*}$args -hold_args {-hold_missed_only}]
}

# final checks: the router's rule check on the routed design, without routing; returns the count
proc check_routed_drc {args} {
  return [detailed_route -check_only {*}$args]
}

# final checks: opens, dead ends and loops of the wiring by metal alone; returns the count
proc check_wiring_faults {} {
  return [check_wiring]
}
