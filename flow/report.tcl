source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place
estimate_parasitics -placement

set reports $::results/reports
file mkdir $reports
set summary [open $reports/place.txt w]

# per clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst 0.0
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr count
  }
  puts $summary [format "clock %-10s wns %9.1f ps  tns %11.1f ps  failing %d" $name $worst $total $count]
}
puts $summary [format "design     wns %9.1f ps  tns %11.1f ps" [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/hold_paths.txt
report_failing_paths -format tsv -max_count 200 -file $reports/failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
