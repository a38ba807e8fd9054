set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] spare.tcl]
load_stage 5_3_eco
check_spares_marked final

set final $::results/final
file mkdir $final

# router and wiring checks
set reports $::results/reports
file mkdir $reports
set markers [check_routed_drc -output_drc $reports/final_drc.rpt]
set faults [check_wiring_faults]
puts "final: $faults wiring faults"

write_db $final/$::env(DESIGN_NAME).odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat $::filler_cells $::tap_master] $final/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd -remove_cells $::filler_cells $final/$::env(DESIGN_NAME)_power.v
