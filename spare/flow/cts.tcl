source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] spare.tcl]
load_stage 3_place
estimate_parasitics -placement
check_spares_marked cts

source [file join [file dirname [info script]] .. .. lp flow sram_taps.tcl]

# The spare flops are core_clk sinks like every other flop, so the trunk and the tree builder must
# connect their clock pins: their dont_touch mark is lifted until the trees are built.
set spare_flops [spare_flops]
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

# SRAM gate sizes, weakest first; the gate at 25 fF must hold the clock-pin slew limit
set ::sram_gate_sizes {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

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

# SRAM clock gates
# The tree builder would give the SRAMs a tree of their own. Each SRAM's clock gate instead moves to
# the strip below its pin channel, where the release puts its tap buffer; the tree treats the gate
# as a register leaf, and it is later moved to the net that gives the chosen lead.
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
  set sram [lindex $members 0]
  set gate [driver_of [[$sram findITerm clk] getNet]]
  if {$gate eq "" || ![is_sram_gate $gate]} {
    error "cts: the clock pin of [$sram getName] is not driven by its clock gate"
  }
  set pin_y [[[$sram findITerm clk] getBBox] yMin]
  set low_y [[$sram getBBox] yMin]
  if {$pin_y - $low_y < round($::sram_pin_reach * $dbu)} {
    set foot_y [expr {$low_y - round(($::macro_halo + 2 * $::row_height) * $dbu)}]
  } else {
    set foot_y $pin_y
  }
  $gate setLocation [expr {$centre - [[$gate getMaster] getWidth] / 2}] $foot_y
  $gate setPlacementStatus PLACED
  lappend taps [list $gate $members]
}
detailed_placement -max_displacement $::max_displacement
mark_tree_leaves [get_cells [lmap tap $taps {[lindex $tap 0] getName}]]
set gate_names [lmap tap $taps {[lindex $tap 0] getName}]

# core trunk
# A row of taps runs along the middle of the strip, one for each column with an equal share of the
# root's loads, fed from the root mux by a binary trunk whose nodes sit between their children.
set macro_floor [$core_box yMax]
foreach inst $srams {
  if {[[$inst getMaster] getName] eq $::bank_master} {
    set macro_floor [expr {min($macro_floor, [[$inst getBBox] yMin])}]
  }
}
set trunk_y [expr {([$core_box yMin] + $macro_floor - round($::macro_halo * $dbu)) / 2}]
set trunk_y [expr {$trunk_y - $trunk_y % round($::row_height * $dbu)}]
set core_root [[[$block findInst u_clk_mux_core.u_mux] findITerm Y] getNet]

set sinks {}
foreach pin [$core_root getITerms] {
  if {[$pin isInputSignal]} {
    lappend sinks [list [lindex [$pin getAvgXY] 1] $pin]
  }
}
set sinks [lsort -real -index 0 $sinks]
set column_size [expr {int(ceil(double([llength $sinks]) / $::trunk_taps))}]
set tap_nets {}
set level {}
for {set column 0} {$column < $::trunk_taps} {incr column} {
  set members [lrange $sinks [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]
  set name core_trunk_tap_$column
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_tap_buffer] $name]
  set net [odb::dbNet_create $block ${name}_out]
  set total 0
  foreach entry $members {
    set pin [lindex $entry 1]
    $pin disconnect
    $pin connect $net
    incr total [lindex $entry 0]
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$total / [llength $members]}] $trunk_y
  $buffer setPlacementStatus PLACED
  lappend tap_nets ${name}_out
  lappend level $buffer
}

# trunk levels, pairing neighbours until one node is left
set depth 0
while {[llength $level] > 1} {
  set upper {}
  for {set index 0} {$index < [llength $level]} {incr index 2} {
    set children [lrange $level $index [expr {$index + 1}]]
    set name core_trunk_${depth}_[llength $upper]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] $name]
    set net [odb::dbNet_create $block ${name}_out]
    set total 0
    foreach child $children {
      [$child findITerm A] connect $net
      incr total [lindex [$child getLocation] 0]
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$total / [llength $children]}] $trunk_y
    $buffer setPlacementStatus PLACED
    lappend upper $buffer
  }
  set level $upper
  incr depth
}
[[lindex $level 0] findITerm A] connect $core_root

detailed_placement -max_displacement $::max_displacement

# trees
# The tree builder first runs on the tap nets and the nets of the gates on them alone, which leaves
# the gated branches unbalanced. A second run over every clock keeps the trunk and rebalances the
# core tree below it. Without the first run the second buffered the trunk again and left more skew.
set core_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] in $tap_nets
      && [$inst getName] ni $gate_names} {
    lappend core_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
build_clock_trees $::cts_max_skew $::cts_max_slew -buf_list $::cts_buffers \
  -clk_nets [get_nets $core_nets]
set_cts_config -skip_nets [get_nets [$core_root getName]]
build_clock_trees $::cts_max_skew $::cts_max_slew -buf_list $::cts_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# east branch
# Few registers sit at the east end of the strip, so no early tree net runs below the last pin
# channels. The SRAM taps beyond the reach of the last column's tap get a branch of their own, built
# after the tree because the tree builder balanced a branch built before it like a register.
set last_tap [$block findInst core_trunk_tap_[expr {$::trunk_taps - 1}]]
set east {}
foreach tap $taps {
  set buffer [lindex $tap 0]
  if {[lindex [$buffer getLocation] 0] > [lindex [$last_tap getLocation] 0] + round($::sram_tap_reach * $dbu)} {
    lappend east $buffer
  }
}
if {[llength $east]} {
  set source [[$last_tap findITerm Y] getNet]
  lassign [$last_tap getLocation] start_x start_y
  set end_x [expr {round([tcl::mathop::+ {*}[lmap buffer $east {lindex [$buffer getLocation] 0}]] / double([llength $east]))}]
  set end_y [expr {[lindex [[lindex $east 0] getLocation] 1] - round(2 * $::row_height * $dbu)}]
  for {set stage 1} {$stage <= $::east_branch_stages} {incr stage} {
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] core_trunk_east_$stage]
    set branch_net [odb::dbNet_create $block core_trunk_east_${stage}_out]
    [$branch findITerm A] connect $source
    [$branch findITerm Y] connect $branch_net
    set share [expr {double($stage) / $::east_branch_stages}]
    $branch setLocation [expr {round($start_x + $share * ($end_x - $start_x))}] [expr {round($start_y + $share * ($end_y - $start_y))}]
    $branch setPlacementStatus PLACED
    $branch setDoNotTouch 1
    set source $branch_net
  }
  foreach buffer $east {
    set pin [clock_input $buffer]
    $pin disconnect
    $pin connect $branch_net
  }
  detailed_placement -max_displacement $::max_displacement
  estimate_parasitics -placement
}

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
tune_sram_gates [lmap tap $taps {lindex $tap 0}]

# branch stages that no SRAM tap was given to
for {set stage $::east_branch_stages} {$stage >= 1} {incr stage -1} {
  set branch [$block findInst core_trunk_east_$stage]
  if {$branch eq "NULL"} {
    continue
  }
  set branch_net [[$branch findITerm Y] getNet]
  if {[llength [$branch_net getITerms]] > 1} {
    break
  }
  $branch setDoNotTouch 0
  odb::dbInst_destroy $branch
  odb::dbNet_destroy $branch_net
}
detailed_placement -max_displacement $::max_displacement
estimate_parasitics -placement

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
check_spares_marked cts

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
