source [file join [file dirname [info script]] .. .. spare flow route_eco.tcl]

set reports $::results/reports
set port_log [open $reports/port_buffers.txt w]
proc port_note {text} {
  global port_log
  puts $port_log $text
  puts "port buffers: $text"
}

# ports without a buffer of their own
# The placement stage buffers every data port, but a later timing repair may take such a buffer out
# where its net met timing without it. Each data port must meet a buffer first, so the chip's wire
# sees one known input pin and the block's logic one known driver.
set clock_ports {core_clk fab_clk chan_clk reg_clk scan_clk}
proc port_buffered {bterm} {
  set pins [[$bterm getNet] getITerms]
  if {[llength $pins] != 1} {
    return 0
  }
  return [regexp {^(BUF|HB)} [[[[lindex $pins 0] getInst] getMaster] getName]]
}

# clocks, supplies and unread inputs need none
proc port_needs_buffer {bterm} {
  global clock_ports
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  if {[llength [$net getITerms]] == 0} {
    return 0
  }
  return [expr {![port_buffered $bterm]}]
}

set bare {}
foreach bterm [$block getBTerms] {
  if {[port_needs_buffer $bterm]} {
    lappend bare $bterm
  }
}
if {[llength $bare] == 0} {
  port_note "every data port meets a buffer first"
  close $port_log
  return
}

global_route -start_incremental
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# a buffer at each bare port, where the port's pin stands
set touched {}
foreach bterm $bare {
  set port [$bterm getName]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set plain [string map {[ _ ] {}} $port]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name ${plain}_port_buffer -net_name ${plain}_port_buffered -location [list $x $y]
  set pins [[$bterm getNet] getITerms]
  if {[llength $pins] != 1} {
    error "port buffers: $port meets [llength $pins] pins after its buffer was inserted"
  }
  set buffer [[lindex $pins 0] getInst]
  lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
  port_note "$port: buffer [$buffer getName]"
}

# legal places for the new cells only
# As in the route ECO above, fill is lifted, every start cell is held, and the fill is put back where
# no new cell stands.
set lifted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::filler_cells} {
    lappend lifted [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set held {}
set new_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] in {PLACED NONE}} {
      $inst setPlacementStatus FIRM
    }
  }
}
detailed_placement
foreach pair $held {
  lassign $pair inst status
  $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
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
filler_placement -prefix PORT_FILL_ $::filler_cells
global_connect
check_placement -verbose
port_note "[llength $new_boxes] buffers, [llength $lifted] fill cells lifted and $restored put back"

# the touched nets are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_port_buffers.rpt
lassign [split $::signal_layers -] bottom top
route_in_time $::route_time_limit -output_drc $reports/port_buffers_drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1

foreach bterm [$block getBTerms] {
  if {[port_needs_buffer $bterm]} {
    error "port buffers: [$bterm getName] still meets logic with no buffer"
  }
}
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -min
report_worst_slack -max
check_spares_marked "port buffers"
close $port_log
save_stage 5_3_eco
