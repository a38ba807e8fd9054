set ::corners ss
set ::modes {func shift}
set ::clock_tree_built 1
source flow/setup.tcl

read_db $::env(ECO_START_DB)
read_constraints
rc_setup
propagate_clocks

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::results/reports
file mkdir $reports
set log [open $reports/eco_layout.txt w]
proc note {text} {
  global log
  puts $log $text
  puts "eco: $text"
}

# start placement, to show afterwards that no start cell moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
note "start: [dict size $start_places] instances"
set start_list [open $reports/start_cells.txt w]
puts $start_list [join [lmap name [dict keys $start_places] {string map {\\ {}} $name}] "\n"]
close $start_list

# instances by their plain name: the database escapes the brackets of generated names
set inst_of [dict create]
foreach inst [$block getInsts] {
  dict set inst_of [string map {\\ {}} [$inst getName]] $inst
}
proc find_inst {name} {
  global inst_of
  if {![dict exists $inst_of $name]} {
    error "eco: no instance $name in the routed database"
  }
  return [dict get $inst_of $name]
}

# change list

set adds {}
set connects {}
set drives {}
set rewires {}
set removes {}
set swapped_pins 0
set rewired_iterms {}
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  switch -- [lindex $words 0] {
    add     {lappend adds [lrange $words 1 2]}
    connect {lappend connects [lrange $words 1 3]}
    drive   {lappend drives [lrange $words 1 3]}
    rewire  {lappend rewires [lrange $words 1 4]}
    remove  {lappend removes [lrange $words 1 2]}
    default {error "eco: unread line in the change list: $line"}
  }
}
close $changes
note "change list: [llength $adds] cells to add, [llength $rewires] pins to rewire, [llength $removes] cells to remove"

proc buffer_tree_nets {net} {
  # the nets of a driver's repeater tree that carry its value: after buffers, hold buffers and
  # pairs of inverters
  set nets [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current inverted
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[string match INV* $master]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets [list $next [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return [lmap pair $nets {if {[lindex $pair 1]} continue; lindex $pair 0}]
}

# nets by reference

set new_nets [dict create]
set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}
proc reference_net {reference} {
  global block new_nets
  if {[regexp {^pin:(.*)/([^/]+)$} $reference -> inst_name pin]} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: $inst_name/$pin drives no net"
    }
    return $net
  }
  if {[regexp {^port:(.*)$} $reference -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "eco: no port $port"
    }
    return [$bterm getNet]
  }
  if {[regexp {^new:(.*)$} $reference -> name]} {
    if {![dict exists $new_nets $name]} {
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
      }
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
  }
  error "eco: reference $reference is not a net"
}

# netlist edits
# Incremental global routing follows the edits from here on.

global_route -start_incremental

# new registers are scan flops of the same size, like those of the scan swap
proc scan_master_of {master_name} {
  global db
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  } else {
    set master [$db findMaster $master_name]
  }
  if {$master eq "NULL"} {
    error "eco: no master for $master_name"
  }
  return $master
}

set new_insts [dict create]
set new_registers {}
foreach add $adds {
  lassign $add name master_name
  set master [scan_master_of $master_name]
  if {[dict exists $inst_of $name]} {
    error "eco: instance $name exists already"
  }
  # the database escapes the brackets of names that synthesis wrote as escaped identifiers, as it
  # does for the released registers
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  dict set new_insts $name $inst
  dict set inst_of $name $inst
  if {[string match SDFH* [$master getName]]} {
    lappend new_registers $inst
  }
}

# ties: each constant input gets a tie cell of its own beside its load
set tie_count 0
set new_ties {}
proc tie_net {value load_inst} {
  global block db tie_count new_ties
  set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set name eco_tie_$tie_count
  incr tie_count
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend new_ties [list $tie $load_inst]
  return $net
}

# clock pins of new registers connect later, to a leaf of their tree
set clock_roots [dict create]
foreach connect $connects {
  lassign $connect name pin reference
  set inst [dict get $new_insts $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {$pin eq "CLK" && [lsearch -exact $new_registers $inst] >= 0} {
    dict set clock_roots $name [reference_net $reference]
    continue
  }
  if {$reference in {tie0 tie1}} {
    $iterm connect [tie_net [string index $reference end] $inst]
    continue
  }
  set net [reference_net $reference]
  $iterm connect $net
  touch $net
}
foreach drive $drives {
  lassign $drive name pin reference
  set inst [dict get $new_insts $name]
  set net [reference_net $reference]
  if {[$net getITerms] ne "" && [llength [lmap i [$net getITerms] {if {[$i isOutputSignal]} {set i} else continue}]] > 0} {
    error "eco: [$net getName] has a driver already"
  }
  [$inst findITerm $pin] connect $net
}

# rewired pins of existing cells
# Layout may have swapped like pins of a gate since synthesis, so the pin is the one on the net that
# the change list says it leaves, which is the named pin unless that pin now sits on another net.
proc net_family {net} {
  return [buffer_tree_nets $net]
}
foreach rewire $rewires {
  lassign $rewire name pin reference old_reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {$old_reference ni {tie0 tie1}} {
    set family [lmap net [net_family [reference_net $old_reference]] {$net getName}]
    if {[lsearch -exact $family [[$iterm getNet] getName]] < 0} {
      set swapped {}
      foreach other [$inst getITerms] {
        if {![$other isOutputSignal] && [$other getNet] ne "NULL" && [lsearch -exact $family [[$other getNet] getName]] >= 0} {
          lappend swapped $other
        }
      }
      if {[llength $swapped] != 1} {
        error "eco: $name/$pin is not on the net of $old_reference, and [llength $swapped] other pins are"
      }
      note "rewire: $name/$pin sits on [[$iterm getMTerm] getName]'s place; [[[lindex $swapped 0] getMTerm] getName] is rewired"
      set iterm [lindex $swapped 0]
      incr swapped_pins
    }
  }
  touch [$iterm getNet]
  $iterm disconnect
  if {$reference in {tie0 tie1}} {
    $iterm connect [tie_net [string index $reference end] [find_inst $name]]
    continue
  }
  set net [reference_net $reference]
  $iterm connect $net
  touch $net
  if {[string match pin:* $reference] || [string match port:* $reference]} {
    lappend rewired_iterms $iterm
  }
}
note "rewired [llength $rewires] pins, $swapped_pins of them found on a swapped pin"

# cells that the difference removes from the logic
# The frozen placement keeps every start cell, so these stay where they are as unused gates: their
# inputs keep their nets and their outputs drive nothing, or only other unused gates. Buffers of the
# routed start left without loads stay the same way.
set unused [open $reports/unused_cells.txt w]
foreach remove $removes {
  lassign $remove name master_name
  set inst [find_inst $name]
  set loads 0
  set kept_loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          set other [string map {\\ {}} [[$load getInst] getName]]
          # buffers of the routed start after a removed cell go unused with it
          if {[lsearch -exact -index 0 $removes $other] < 0 && ![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
            incr loads
            lappend kept_loads "$other/[[$load getMTerm] getName]"
          }
        }
      }
    }
  }
  if {$loads > 0} {
    error "eco: $name, which the difference removes, still drives $loads pins of kept cells: $kept_loads"
  }
  puts $unused "$name $master_name"
}
set unloaded 0
foreach net [dict values $touched_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm getSigType] ni {POWER GROUND}} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach driver $drivers {
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      puts $unused "[string map {\\ {}} [$driver getName]] [[$driver getMaster] getName]"
      incr unloaded
    }
  }
}
close $unused
note "[llength $removes] cells of the difference and $unloaded buffers left without loads stay as unused gates"

# placement of the new cells
# Each new cell starts at the mean of the cells that share its nets, clock and scan nets left out;
# cells that reach only other new cells take their place once those have one.

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed_new [dict create]
proc neighbour_centres {inst} {
  global placed_new
  set centres {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > 64} {
      # a net of high fanout: its driver alone stands for it
      set others [lmap other $others {if {[$other isOutputSignal]} {set other} else continue}]
    }
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set name [$neighbour getName]
      if {[$neighbour getPlacementStatus] ne "NONE" || [dict exists $placed_new $name]} {
        lappend centres [centre_of $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $centres
}

set unplaced [concat [dict values $new_insts] [lmap pair $new_ties {lindex $pair 0}]]
for {set pass 0} {$pass < 50 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set centres [neighbour_centres $inst]
    if {[llength $centres] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]] / [llength $centres]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco: [llength $left] new cells connect to no placed cell, such as [[lindex $left 0] getName]"
  }
  set unplaced $left
}

# clock and chain of new registers

# the registers that a clock net reaches through buffers and inverters, without passing a gate
proc tree_registers {net} {
  set registers {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc distance {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# released scan chains: elements in order, flops and lockup latches
set chain_of [dict create]
set chains [dict create]
set report_in [open $::env(ECO_CHAINS)]
while {[gets $report_in line] >= 0} {
  if {[regexp {^chain (\d+) flop \d+ (\S+) (\S+)$} $line -> chain name tree]} {
    dict lappend chains $chain [list flop $name $tree]
    dict set chain_of $name [list $chain $tree]
  } elseif {[regexp {^chain (\d+) lockup (\S+) (\S+) (\S+)$} $line -> chain name from to]} {
    dict lappend chains $chain [list lockup $name $from $to]
  } elseif {![regexp {^chain \d+ length \d+$} $line]} {
    error "eco: unread line in the scan chain report: $line"
  }
}
close $report_in

# the next scan element after a flop's output: a scan flop's SI, a lockup latch's D or a scan-out
# gate's input, found through the buffers (of hold repair, say) that may lie on the way
proc is_scan_element {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  return [expr {($pin eq "SI" && [string match SDFH* $master])
    || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
    || ($pin eq "A" && [string match AND2* $master] && [string match *scan_out* [$inst getName]])}]
}
proc scan_elements {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_scan_element $iterm]} {
      lappend found $iterm
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_elements [$out getNet]]
      }
    }
  }
  return $found
}

foreach register $new_registers {
  set name [string map {\\ {}} [$register getName]]
  # the change list may name any net of the clock tree; the leaves are sought from the top of its
  # buffer tree
  set root [dict get $clock_roots $name]
  while {1} {
    set drivers [lmap iterm [$root getITerms] {if {[$iterm isOutputSignal]} {$iterm getInst} else continue}]
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
      break
    }
    set root [[[lindex $drivers 0] findITerm A] getNet]
  }
  set leaves [tree_registers $root]
  if {[llength $leaves] == 0} {
    error "eco: the clock of $name reaches no scan flop from [$root getName]"
  }
  set nearest [lindex [lsort -real -index 1 [lmap leaf $leaves {list $leaf [distance $leaf $register]}]] 0 0]
  set nearest_name [string map {\\ {}} [$nearest getName]]
  # clock from the nearest register's leaf, scan enable from its scan enable net
  [$register findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$register findITerm SE] connect [[$nearest findITerm SE] getNet]
  touch [[$nearest findITerm CLK] getNet]
  touch [[$nearest findITerm SE] getNet]
  # the chain: after the nearest register, before what followed it
  if {![dict exists $chain_of $nearest_name]} {
    error "eco: $nearest_name is on no scan chain"
  }
  lassign [dict get $chain_of $nearest_name] chain tree
  # only the next scan element's pin moves to the new register; buffers on the way stay on the
  # nearest register's output, for the functional loads that they may also drive
  set source [[$nearest findITerm QN] getNet]
  set followers [scan_elements $source]
  if {[llength $followers] != 1} {
    error "eco: $nearest_name leads to [llength $followers] scan elements, not one"
  }
  set follower [lindex $followers 0]
  set output [[$register findITerm QN] getNet]
  touch [$follower getNet]
  $follower disconnect
  $follower connect $output
  [$register findITerm SI] connect $source
  touch $source
  # the report: the new register follows the nearest one in its chain
  set elements [dict get $chains $chain]
  set index [lsearch -exact -index 1 $elements $nearest_name]
  dict set chains $chain [linsert $elements [expr {$index + 1}] [list flop [string map {\\ {}} $name] $tree]]
  dict set chain_of [string map {\\ {}} $name] [list $chain $tree]
  note "register $name: clock leaf of $nearest_name ([format %.1f [expr {[distance $nearest $register] / double($dbu)}]] um), chain $chain after it"
}

# A new register hands the chain on to a start cell's scan input over a hop without the hold
# buffers that the replaced hop had (they stay with the functional loads of the nearest register's
# output), so each such hop takes a hold buffer of its own beside the scan input.
set hold_master [$db findMaster [lindex $::hold_cells 1]]
set scan_hold 0
foreach register $new_registers {
  set output [[$register findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || ![is_scan_element $iterm]} {
      continue
    }
    set follower [$iterm getInst]
    if {![dict exists $start_places [$follower getName]]} {
      continue
    }
    set name eco_scan_hold_$scan_hold
    set buffer [odb::dbInst_create $block $hold_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    dict set new_nets ${name}_net $net
    $iterm disconnect
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$follower getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set new_insts $name $buffer
    dict set placed_new $name 1
    note "scan hop from [string map {\\ {}} [$register getName]] to [string map {\\ {}} [$follower getName]]: hold buffer $name"
    incr scan_hold
  }
}

set report_out [open $reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach element [dict get $chains $chain] {
    if {[lindex $element 0] eq "flop"} {
      puts $report_out "chain $chain flop $position [lindex $element 1] [lindex $element 2]"
      incr position
    } else {
      puts $report_out "chain $chain lockup [lindex $element 1] [lindex $element 2] [lindex $element 3]"
    }
  }
}
foreach chain [lsort -integer [dict keys $chains]] {
  set length [llength [lsearch -all -index 0 [dict get $chains $chain] flop]]
  puts $report_out "chain $chain length $length"
}
close $report_out

# loads on buffered nets
# The change list names an existing net by its driver in the synthesized netlist; in the routed
# database that driver may feed a tree of buffers. Each new load is moved to the net of that tree
# whose pins lie nearest to it, so that it neither loads the root nor runs a long wire.

proc net_distance {net inst} {
  lassign [centre_of $inst] x y
  set best ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [centre_of $other] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}
set moved_loads 0
set load_pins {}
foreach inst [concat [dict values $new_insts] [lmap pair $new_ties {lindex $pair 0}]] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne "NULL"} {
      lappend load_pins $iterm
    }
  }
}
foreach iterm $rewired_iterms {
  lappend load_pins $iterm
}
foreach iterm $load_pins {
  set net [$iterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $new_nets [$net getName]]} {
    continue
  }
  set tree [buffer_tree_nets $net]
  if {[llength $tree] < 2} {
    continue
  }
  set inst [$iterm getInst]
  set best $net
  set best_distance [net_distance $net $inst]
  foreach other [lrange $tree 1 end] {
    set d [net_distance $other $inst]
    if {$d ne "" && ($best_distance eq "" || $d < $best_distance)} {
      set best $other
      set best_distance $d
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
    touch $best
    incr moved_loads
  }
}
note "loads moved to a nearer net of their driver's buffer tree: $moved_loads"

# repair on placement estimates
# Every start cell and every net that the difference leaves alone is held as it is, so that sizing
# and buffering act only on the new cells and on the nets that the difference made or changed.

set held_insts 0
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_insts
  }
}
set free_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $new_nets [$net getName]] || [dict exists $touched_nets [$net getName]]} {
    incr free_nets
    continue
  }
  $net setDoNotTouch 1
}
note "repair: $held_insts start cells held, $free_nets new and changed nets free"
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_design -max_wire_length $::max_wire_length
repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
note "repair on placement: [expr {[llength [$block getInsts]] - $before_repair}] cells added"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
# the repair's buffers count as new cells from here on
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![dict exists $new_insts [$inst getName]]
      && [lsearch -exact [lmap pair $new_ties {lindex $pair 0}] $inst] < 0} {
    dict set new_insts [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ni [dict values $new_nets]} {
        touch [$iterm getNet]
      }
    }
  }
}

# legal places
# The filler and decap cells make way for the new cells: all are lifted, the start cells are held
# firm while the new cells are legalized, and every filler or decap cell that no new cell overlaps
# goes back where it was, under its own name. The gaps left beside new cells take new fillers.

set lifted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::filler_cells} {
    lappend lifted [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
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

set new_boxes {}
foreach inst [concat [dict values $new_insts] [lmap pair $new_ties {lindex $pair 0}]] {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set removed_fill {}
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
  if {$overlap} {
    lappend removed_fill "$name $master_name"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
note "filler and decap cells: [llength $lifted] lifted, $restored put back, [llength $removed_fill] removed under new cells"
set fill_report [open $reports/removed_fill.txt w]
puts $fill_report [join $removed_fill "\n"]
close $fill_report
filler_placement -prefix ECO_FILL_ $::filler_cells
global_connect
check_placement -verbose

# no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    note "moved: $name from $location to [$inst getLocation]"
  }
}
note "start cells moved: $moved"
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# routing of new and changed nets

foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set new_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr new_count
  }
}
note "nets to route: $new_count ([dict size $touched_nets] changed, the rest new)"
set route_list [open $reports/rerouted_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $route_list [string map {\\ {}} [$net getName]]
  }
}
close $route_list
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
save_stage eco_1_placed

lassign [split $::signal_layers -] bottom top
route_in_time $::route_time_limit -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1
save_stage eco_2_routed
close $log
