source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place
estimate_parasitics -placement

set reports $::results/reports
file mkdir $reports
set summary [open $reports/place.txt w]

# setup per clock
set design_tns 0.0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [lindex [find_timing_paths -path_delay max -path_group $name -group_path_count 1] 0]
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr failing
  }
  set design_tns [expr {$design_tns + $total}]
  set wns [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
  puts $summary [format "setup %-10s wns %8s ps  tns %10.1f ps  failing %d" $name $wns $total $failing]
}
puts $summary [format "setup total tns %.1f ps" $design_tns]

# hold before the clock tree
set worst_hold [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
puts $summary [format "hold  worst %.1f ps (ideal clocks)" [get_property $worst_hold slack]]

# routability of the placement
set routable [estimate_routability -allow_congestion -report_file $reports/congestion.rpt]
set hot_spots [llength [regexp -all -inline -line {^violation type} [read [set file [open $reports/congestion.rpt]]][close $file]]]
puts $summary [format "route %s, %d congested places" [expr {$routable ? "clean" : "overflow"}] $hot_spots]

# named paths
foreach {name from to} $::path_checks {
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts $summary [format "path  %-24s no cells match" $name]
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1] 0]
  if {$path eq ""} {
    puts $summary [format "path  %-24s no timed path" $name]
    continue
  }
  puts $summary [format "path  %-24s slack %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -from $starts -to $ends -fields {slew cap fanout} -digits 1 > $reports/path_$name.txt
}

# size and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "cells %d  cell area %.1f um2  taps %.1f um2  macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts $summary [format "slvt %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "core %.1f um2  utilization %.1f %%" $core_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 > $reports/hold_paths.txt
write_failing_paths -format tsv -max_count 200 -file $reports/failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
