set ::corners $::env(CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::results/final/$::env(DESIGN_NAME).odb

# The view's constraints leave out set_driving_cell, which would count the port driver into
# every arc of the model.
read_sdc $::env(VIEW_SDC)
rc_setup
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set views $::env(VIEWS)
write_spef $views/$::env(DESIGN_NAME)_$::corners.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$::corners $views/$::env(DESIGN_NAME)_$::corners.lib
if {$::corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
