source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] spare.tcl]
load_stage 3_1_global
check_spares_marked "scan stitch"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock tree of a net
# Each functional tree starts at the root mux of its wrapper (u_clk_mux_<tree>), and clock gates,
# buffers and inverters are followed back to it.
set tree_of_net [dict create]
proc clock_tree {net} {
  global tree_of_net
  set key [$net getName]
  if {[dict exists $tree_of_net $key]} {
    return [dict get $tree_of_net $key]
  }
  set tree ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clk_mux_(\w+)\.} $name -> tree]} {
      break
    } elseif {[string match ICG* $master]} {
      set tree [clock_tree [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set tree [clock_tree [[$inst findITerm A] getNet]]
    } else {
      error "scan stitch: clock net $key is driven by $name ($master)"
    }
  }
  if {$tree eq ""} {
    error "scan stitch: clock net $key reaches no root mux"
  }
  dict set tree_of_net $key $tree
  return $tree
}

# a tie cell left without loads once the chain takes its place
proc remove_unloaded_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach tie $ties {
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan stitch: [$net getName] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# scan flops by tree
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  dict lappend flops $tree [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set total 0
dict for {tree members} $flops {
  incr total [llength $members]
}

# trees are walked from west to east by their mean position
set trees [lsort -real -index 1 [lmap {tree members} $flops {
  list $tree [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
}]]
set trees [lmap pair $trees {lindex $pair 0}]

# leaf clusters
# The flops of a tree are halved across the longer side of their box until a group fits one leaf
# buffer, which is how the tree builder clusters its sinks.
set leaf_size 20
proc leaf_clusters {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap flop $members {lindex $flop 1}]
  set ys [lmap flop $members {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_clusters [lrange $sorted 0 $half-1] $size] \
    [leaf_clusters [lrange $sorted $half end] $size]]
}

proc centre {cluster index} {
  return [expr {[tcl::mathop::+ {*}[lmap flop $cluster {lindex $flop $index}]] / [llength $cluster]}]
}

# serpentine walk
# Every chain covers two rows of clusters, east along the first and back west along the second,
# so that it starts and ends near its pins on the west edge. Rows are counted over the whole
# walk, so a tree that ends in mid-row hands the row's direction on to the next tree.
set chain_count 12
set row_size [expr {double($total) / (2 * $chain_count)}]
set walk {}
set position 0
foreach tree $trees {
  set rows [dict create]
  set clusters [lmap cluster [leaf_clusters [dict get $flops $tree] $leaf_size] {
    list [centre $cluster 1] [centre $cluster 2] $cluster
  }]
  foreach cluster [lsort -real -index 1 $clusters] {
    set size [llength [lindex $cluster 2]]
    set row [expr {min(int(($position + $size / 2.0) / $row_size), 2 * $chain_count - 1)}]
    dict lappend rows $row $cluster
    incr position $size
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set order [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach cluster [lsort -real -index 0 $order [dict get $rows $row]] {
      foreach flop [lsort -real -index 1 $order [lindex $cluster 2]] {
        lappend walk [list [lindex $flop 0] $tree]
      }
    }
  }
}

# chains
# The walk is cut into equal parts. A DLLx1 lockup latch, clocked by the launching flop's clock
# and open while it is low, is put in wherever a chain passes to another tree, because the trees'
# insertion delays differ by far more than the hold margin of a direct hop.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# chain ends
# A flop that launches a clock-domain crossing must not also drive a scan port, or the crossing
# loses the structure of its scheme. Such a flop never ends a chain, and the cut moves back past it.
set crossing_sources {*_gray_q* *live_q* *.g_word\[* u_reg_if.ack_q* u_reg_if.rdata_q*}
proc launches_crossing {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# The last flop of the walk ends the last chain, so it must not launch a crossing. The nearest
# flop before it that launches none takes the end of the walk instead.
set last_free [llength $walk]
while {$last_free > 0 && [launches_crossing [lindex $walk $last_free-1 0] $crossing_sources]} {
  incr last_free -1
}
if {$last_free == 0} {
  error "scan stitch: every flop of the walk launches a crossing"
}
if {$last_free < [llength $walk]} {
  set moved [lindex $walk $last_free-1]
  set walk [concat [lreplace $walk $last_free-1 $last_free-1] [list $moved]]
  puts "scan stitch: [string map {\\ {}} [[lindex $moved 0] getName]] moved to the end of the walk"
}

set cuts {}
for {set chain 0} {$chain <= $chain_count} {incr chain} {
  set cut [expr {round(double($chain) * $total / $chain_count)}]
  while {$cut > 0 && [launches_crossing [lindex $walk $cut-1 0] $crossing_sources]} {
    incr cut -1
  }
  lappend cuts $cut
}
if {[lindex $cuts end] != $total} {
  error "scan stitch: the walk ends on a flop that launches a crossing"
}
set lockups 0
set report_file $::results/reports/scan_chains.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [lindex $cuts $chain]
  set last [expr {[lindex $cuts $chain+1] - 1}]
  set source [[$block findBTerm scan_in_i\[$chain\]] getNet]
  set source_tree ""
  set source_clock ""
  set source_location {}
  set position 0
  foreach element [lrange $walk $first $last] {
    lassign $element inst tree
    if {$source_tree ne "" && $tree ne $source_tree} {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      set output [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect $source_clock
      [$latch findITerm Q] connect $output
      $latch setLocation {*}$source_location
      $latch setPlacementStatus PLACED
      puts $report "chain $chain lockup $name $source_tree $tree"
      set source $output
      incr lockups
    }
    puts $report "chain $chain flop $position [string map {\\ {}} [$inst getName]] $tree"
    incr position
    # a spare flop is stitched like every other; its dont_touch mark is lifted for this edit alone
    set spare [$inst isDoNotTouch]
    if {$spare && ![is_spare $inst]} {
      error "scan stitch: [plain_name $inst] is dont_touch but no spare flop"
    }
    $inst setDoNotTouch 0
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    $inst setDoNotTouch $spare
    set source [[$inst findITerm QN] getNet]
    set source_tree $tree
    set source_clock [[$inst findITerm CLK] getNet]
    set source_location [$inst getLocation]
  }

  # The RTL drives scan_out_o from a gate that holds it low outside scan mode. The gate's chain
  # input takes the last flop in place of its tie.
  set net [[$block findBTerm scan_out_o\[$chain\]] getNet]
  while {1} {
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    if {[llength $drivers] != 1} {
      error "scan stitch: scan_out_o\[$chain\] is reached from [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {[string match AND2* $master]} {
      set gate $driver
      break
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan stitch: scan_out_o\[$chain\] is driven by [$driver getName] ($master), not its output gate"
    }
  }
  set gate_input [$gate findITerm A]
  set tie_net [$gate_input getNet]
  $gate_input disconnect
  $gate_input connect $source
  remove_unloaded_tie $tie_net

  set length [expr {$last - $first + 1}]
  puts $report "chain $chain length $length"
  puts "scan stitch: chain $chain, $length flops"
}
close $report
puts "scan stitch: $total flops in $chain_count chains over trees $trees, $lockups lockup latches"

check_spares_marked "scan stitch"
global_connect
save_stage 3_2_stitch
