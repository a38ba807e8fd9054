# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(NUM_THREADS)

# slow-corner views, standard cells first for the time unit
read_liberty $::env(SYNTH_LIB_FILES)
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# register and hierarchy policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy wsq_sync_bit wsq_rst_sync

# engine count from the environment, 24 when it names none
set engine_count 24
if {[info exists ::env(N_ENGINES)]} {
  set engine_count $::env(N_ENGINES)
}

read_rtl -top $::env(DESIGN_TOP) -parameter N_ENGINES=$engine_count {*}$rtl_files
link_design

# synchroniser wrappers
# The scan swap must skip the flops inside these wrappers, and the flat netlist no longer names the module.
set wrappers [open $out_dir/sync_wrappers.txt w]
foreach module {wsq_sync_bit wsq_rst_sync} {
  foreach cell [get_cells -hier -filter "ref_name==$module"] {
    puts $wrappers "$module [get_property $cell full_name]"
  }
}
close $wrappers

# clock gates placed by the RTL
set_dont_touch [get_cells -hier -filter {ref_name=~ICG*}]

# scan output gates, whose chain input stays a tie until the chains are stitched
set_dont_touch [get_cells -hier -filter {ref_name=~AND2x2*}]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/wsq.v
