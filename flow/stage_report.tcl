set ::corners {ss tt ff}
set ::modes {func shift}
set stage $::env(STAGE)
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
load_stage $stage

set reports $::results/reports
file mkdir $reports
set summary [open $reports/$stage.txt w]

# parasitics
# Placed stages are estimated from placement, globally routed ones from their routes, and the
# routed design is extracted with the kit's rules.
set block [ord::get_db_block]
switch -- $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    global_route -congestion_report_file $reports/congestion_$stage.rpt
    estimate_parasitics -global_routing
  }
  extracted {
    extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
}
puts $summary "stage $stage, parasitics $::env(PARASITICS)"

# overflow and router markers
proc markers {file} {
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
switch -- $::env(PARASITICS) {
  global_routing {
    set routable [estimate_routability -allow_congestion -report_file $reports/${stage}_overflow.rpt]
    puts $summary [format "overflow %s, %d congested places" [expr {$routable ? "none" : "left"}] [markers $reports/${stage}_overflow.rpt]]
  }
  extracted {
    check_routed_drc -output_drc $reports/${stage}_drc.rpt
    puts $summary [format "router markers %d" [markers $reports/${stage}_drc.rpt]]
  }
}

# slack per clock, mode and corner
proc slack_sum {paths} {
  set total 0.0
  foreach path $paths {
    set total [expr {$total + min(0.0, [get_property $path slack])}]
  }
  return $total
}
foreach mode $::modes {
  set_mode $mode
  foreach corner $::corners {
    set scene ${mode}_$corner
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      foreach {check delay} {setup max hold min} {
        set worst [lindex [find_timing_paths -path_delay $delay -path_group $name -scenes $scene -group_path_count 1] 0]
        if {$worst eq ""} {
          continue
        }
        set failing [find_timing_paths -path_delay $delay -path_group $name -scenes $scene \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        puts $summary [format "%-5s %-6s %-3s %-9s wns %8.1f ps  tns %10.1f ps  failing %d" $check $mode $corner $name \
          [get_property $worst slack] [slack_sum $failing] [llength $failing]]
      }
    }
  }
}

# clock trees
set_mode func
foreach corner $::corners {
  with_output_to_variable text {report_clock_latency -scenes func_$corner -digits 1}
  puts -nonewline $summary $text
}

# hold buffers
set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "cells %d  cell area %.1f um2  taps %.1f um2  macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts $summary [format "hold buffers %d  area %.1f um2  share %.2f %%" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
puts $summary [format "slvt %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "core %.1f um2  utilization %.1f %%" $core_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary

report_checks -path_delay max -scenes func_ss -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -scenes {func_ff shift_ff} -group_path_count 3 -digits 1 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
