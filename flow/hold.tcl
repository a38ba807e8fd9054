set ::corners {ss ff}
set ::modes {func shift}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_1_cts
estimate_parasitics -placement

# hold in both modes at both corners
# The kit's hold buffers are barred with the other weak cells elsewhere, but each gives several
# times the delay of a BUFx2 for its area. Ends that already meet the margin get no padding.
unset_dont_use [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
repair_timing_missed_hold -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
detailed_placement -max_displacement $::max_displacement
check_placement -verbose

report_worst_slack -min
report_worst_slack -max

global_connect
save_stage 4_2_hold
