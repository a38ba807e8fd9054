source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place
estimate_parasitics -placement

source [file join [file dirname [info script]] sram_taps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# new buffer between a net's driver and all its loads
# New nets end in _out, because sign-off's parasitics check lost nets named like an instance.
proc drive_loads {net master name} {
  set block [ord::get_db_block]
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# root muxes
# The core and fab muxes stand side by side between their clock pins, so that one scan_clk buffer
# can feed both and their trees stay matched in shift mode too.
set core_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set fab_pin [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set root_x [expr {([$core_pin xMin] + [$fab_pin xMin]) / 2}]
set core_box [$block getCoreArea]
set root_y [expr {[$core_box yMin] + 2 * round($::row_height * $dbu)}]
set mux_width [[[$block findInst u_clk_mux_core.u_mux] getMaster] getWidth]
foreach {name offset} [list u_clk_mux_fab.u_mux -1 u_clk_mux_core.u_mux 1] {
  set inst [$block findInst $name]
  $inst setLocation [expr {$root_x + $offset * $mux_width - ($offset < 0 ? $mux_width : 0)}] $root_y
  $inst setPlacementStatus PLACED
}
foreach {name port} {u_clk_mux_chan.u_mux chan_clk u_clk_mux_reg.u_mux reg_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set inst [$block findInst $name]
  set x [expr {max([$box xMin], [$core_box xMin] + 2 * $mux_width)}]
  set y [expr {max([$box yMin], $root_y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $::max_displacement

# SRAM clock taps
# The tree builder would give the SRAMs a tree of their own. Each SRAM instead gets a buffer in the
# strip below its pin channel, which the tree treats as a register leaf, and which is later moved to
# the net that gives the chosen lead. One buffer for both SRAMs of a channel left some clock pins at
# 61 ps of slew at TT.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set feet {}
foreach inst $srams {
  set box [$inst getBBox]
  set gap [expr {[[$inst getMaster] getName] eq $::bank_master ? $::bank_channel : $::desc_spacing}]
  if {[$inst getOrient] in {R180 MY}} {
    set centre [expr {[$box xMax] + round($gap * $dbu / 2)}]
  } else {
    set centre [expr {[$box xMin] - round($gap * $dbu / 2)}]
  }
  lappend feet $centre [list $inst]
}

set taps {}
foreach {centre members} $feet {
  set name sram_clk_tap_[llength $taps]
  set root [[[lindex $members 0] findITerm clk] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::sram_tap_sizes 0]] $name]
  set tap_net [odb::dbNet_create $block ${name}_out]
  foreach inst $members {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $tap_net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $tap_net

  set pin_y [[[[lindex $members 0] findITerm clk] getBBox] yMin]
  set low_y [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
  if {$pin_y - $low_y < round($::sram_pin_reach * $dbu)} {
    set foot_y [expr {$low_y - round(($::macro_halo + 2 * $::row_height) * $dbu)}]
  } else {
    set foot_y $pin_y
  }
  $buffer setLocation [expr {$centre - [[$buffer getMaster] getWidth] / 2}] $foot_y
  $buffer setPlacementStatus PLACED
  lappend taps [list $buffer $members]
}
detailed_placement -max_displacement $::max_displacement
set_cts_config -leaf_gates [get_cells [lmap tap $taps {[lindex $tap 0] getName}]]

# trees
clock_tree_synthesis -max_skew $::cts_max_skew -max_slew $::cts_max_slew -buf_list $::cts_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# one scan_clk buffer for the core and fab muxes
set core_mux [$block findInst u_clk_mux_core.u_mux]
set fab_mux [$block findInst u_clk_mux_fab.u_mux]
set scan_net [[$core_mux findITerm B1] getNet]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_root_buffer] scan_clk_root_buffer]
set scan_root [odb::dbNet_create $block scan_clk_root]
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm Y] connect $scan_root
foreach mux [list $core_mux $fab_mux] {
  set pin [$mux findITerm B1]
  $pin disconnect
  $pin connect $scan_root
}
$scan_buffer setLocation [expr {$root_x - $mux_width / 2}] [expr {$root_y + round($::row_height * $dbu)}]
$scan_buffer setPlacementStatus PLACED
$scan_buffer setDoNotTouch 1

# fab tree delayed to the core tree at the transfer registers
# Paths run both ways between the two sides of fill_xfer, so the fab root gets delay buffers until
# its mean arrival there is within the match of the core side.
set transfer_core [clock_pins [get_cells {u_fill_xfer.core_*}]]
set transfer_fab [clock_pins [get_cells {u_fill_xfer.fab_*}]]
set fab_root [[$fab_mux findITerm Y] getNet]
set delays {}
while {1} {
  set delay_count [llength $delays]
  set gap [expr {[mean_arrival $transfer_core] - [mean_arrival $transfer_fab]}]
  puts [format "fab match: core minus fab %.1f ps after %d delay buffers" $gap $delay_count]
  if {$gap < $::fab_match / 2 || $delay_count >= $::fab_delay_limit} {
    break
  }
  set delay [drive_loads $fab_root $::fab_delay_buffer fab_clk_delay_$delay_count]
  $delay setLocation [expr {$root_x - (3 + $delay_count) * $mux_width}] [expr {$root_y + round($::row_height * $dbu)}]
  $delay setPlacementStatus PLACED
  lappend delays $delay
  estimate_parasitics -placement
}
foreach delay $delays {
  $delay setDoNotTouch 1
}

# SRAM leads
tune_sram_taps {estimate_parasitics -placement}
detailed_placement -max_displacement $::max_displacement
estimate_parasitics -placement

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair and legal placement
repair_design -max_wire_length $::max_wire_length
repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
detailed_placement -max_displacement $::max_displacement
check_placement -verbose

report_clock_latency
report_worst_slack -max
report_worst_slack -min

global_connect
save_stage 4_1_cts
