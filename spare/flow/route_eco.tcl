set ::corners {ss ff}
set ::modes {func shift}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] spare.tcl]
load_stage 5_2_route
check_spares_marked "route eco"
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::results/reports
set log [open $reports/route_eco.txt w]
proc note {text} {
  global log
  puts $log $text
  puts "route eco: $text"
}

# removal at the reset synchronisers
# Sign-off read removal from the reset ports 10 ps worse than this extraction on the first layout
# of revision 1.3, and one synchroniser missed by 1 ps, because sign-off takes the reference
# register of the ports' budget for each corner alone. The flow's repairs do not pad removal, and
# the placement estimate reads it 25 ps better than routed, so the pins are padded here, on the
# routed database, with hold cells whose delay the recovery paths have to spare.
proc removal_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 4] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# Both stages of a synchroniser take the reset from one net, and this timing sees removal only at
# the second, so one hold cell goes ahead of both pins.
set synchronisers {}
set list [open $::env(SYNC_WRAPPERS)]
while {[gets $list line] >= 0} {
  lassign $line module path
  if {$module eq "wsq_rst_sync"} {
    lappend synchronisers $path
  }
}
close $list

set short {}
foreach path $synchronisers {
  set slack [removal_slack [get_pins $path.u_sync/RESETN]]
  if {$slack eq ""} {
    error "route eco: $path.u_sync/RESETN has no removal check"
  }
  note [format "before: %s removal %.1f ps" $path $slack]
  if {$slack < $::routed_removal_margin} {
    lappend short $path
  }
}
if {[llength $short] == 0} {
  note "no synchroniser below the margin of $::routed_removal_margin ps"
  close $log
  save_stage 5_3_eco
  return
}

global_route -start_incremental
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# hold cells ahead of the short pins, at each pin's place
set hold_master [lindex $::hold_cells end]
unset_dont_use [get_lib_cells */$hold_master]
set touched {}
foreach path $short {
  set sync_pin [sta::sta_to_db_pin [get_pins $path.u_sync/RESETN]]
  set net [$sync_pin getNet]
  set loads [list $path.u_sync/RESETN]
  set meta_pin [sta::sta_to_db_pin [get_pins $path.u_meta/RESETN]]
  if {[$meta_pin getNet] eq $net} {
    lappend loads $path.u_meta/RESETN
  }
  lappend touched $net
  lassign [$sync_pin getAvgXY] found x y
  # named like the cells of hold repair, which the hold-buffer check counts
  set cell_name [string map {. _} $path]_removal_hold
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $hold_master -buffer_name $cell_name \
    -net_name ${cell_name}_out -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend touched [$sync_pin getNet]
}

# legal places for the new cells only
# Fill and decap cells are lifted, every start cell is held, and the fill is put back where no new
# cell stands.
set lifted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::filler_cells} {
    lappend lifted [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set held {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] in {PLACED NONE}} {
      $inst setPlacementStatus FIRM
    }
  } else {
    lappend new_cells $inst
  }
}
detailed_placement
foreach pair $held {
  lassign $pair inst status
  $inst setPlacementStatus $status
}
set new_boxes [lmap inst $new_cells {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set restored 0
foreach fill $lifted {
  lassign $fill name master_name location orient status
  set master [$db findMaster $master_name]
  lassign $location x y
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set overlap 1
      break
    }
  }
  if {!$overlap} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
}
filler_placement -prefix ECO_FILL_ $::filler_cells
global_connect
check_placement -verbose
note "[llength $new_cells] hold cells, [llength $lifted] fill cells lifted and $restored put back"

# the touched nets are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
lassign [split $::signal_layers -] bottom top
route_in_time $::route_time_limit -output_drc $reports/route_eco_drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach path $short {
  note [format "after: %s removal %.1f ps" $path [removal_slack [get_pins $path.u_sync/RESETN]]]
}
report_worst_slack -min
report_worst_slack -max
check_spares_marked "route eco"
close $log
save_stage 5_3_eco
