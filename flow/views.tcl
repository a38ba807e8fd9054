set ::corners $::env(CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::results/final/$::env(DESIGN_NAME).odb

set views $::env(VIEWS)
set name $::env(DESIGN_NAME)

# parasitics
# The timer is given the written SPEF, so the model is timed on exactly the wires that are handed off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${name}_$::corners.spef
read_spef $views/${name}_$::corners.spef

# timing model
# The view's constraints leave out set_driving_cell, which would count the port driver into
# every arc of the model. rc_setup is not run, because its repair limit on slew would replace
# the kit's limits in the model.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$::corners $views/${name}_$::corners.lib

# abstract
if {$::corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
