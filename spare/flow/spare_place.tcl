# spare groups on a grid over the logic strip
# Sourced by the scan stage after the swap, so that the spare flops are already scan flops and the
# groups stand fixed before global placement places the rest of the design around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::macro_halo * $dbu)}]

# the strip: from the core's south edge up to the halo of the lowest bank macro
set bank_bottom {}
set descriptors {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $::bank_master {lappend bank_bottom [[$inst getBBox] yMin]} \
    $::desc_master {lappend descriptors $inst}
}
if {[llength $bank_bottom] == 0 || [llength $descriptors] == 0} {
  error "spare place: no bank or descriptor macros found"
}
set strip_lx [$core xMin]
set strip_ux [$core xMax]
set strip_ly [$core yMin]
set strip_uy [expr {[tcl::mathfunc::min {*}$bank_bottom] - $halo}]

# the pass-select loop region: the descriptor macros and the space around them where pass select
# and the slot allocator close their loop
set reach [expr {round($::spare_pass_select_reach * $dbu)}]
set boxes [lmap inst $descriptors {$inst getBBox}]
set loop_lx [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $reach}]
set loop_ux [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $reach}]
set loop_ly [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $reach}]
set loop_uy [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $reach}]

# the grid: as many columns and rows as the nominal pitch fits, spread evenly over the strip
set strip_width [expr {double($strip_ux - $strip_lx) / $dbu}]
set strip_height [expr {double($strip_uy - $strip_ly) / $dbu}]
lassign $::spare_pitch nominal_x nominal_y
set columns [expr {int($strip_width / $nominal_x)}]
set rows [expr {int($strip_height / $nominal_y)}]
set pitch_x [expr {$strip_width / $columns}]
set pitch_y [expr {$strip_height / $rows}]
puts [format "spare place: strip %.2f x %.2f um, grid %d columns x %d rows, pitch %.2f x %.2f um" \
  $strip_width $strip_height $columns $rows $pitch_x $pitch_y]

# the groups of the netlist, each with its cells in the order in which they stand in the row
set groups [dict create]
foreach inst [spare_insts] {
  if {[regexp $::spare_group_pattern [plain_name $inst] -> index cell]} {
    dict set groups $index $cell $inst
  }
}
if {[dict size $groups] != $columns * $rows} {
  error "spare place: the netlist has [dict size $groups] spare groups, the grid $columns x $rows"
}
set cell_order {u_tie_lo u_nand2_0 u_nand2_1 u_nor2_0 u_nor2_1 u_aoi22 u_oai22 u_xor2 u_inv_0 u_inv_1 u_buf
  u_icg u_flop_0 u_flop_1 u_tie_hi}

# occupied spans of each placement row: fixed cells (macros, taps), blockages, the pass-select
# region and the groups placed so far
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_ly && [$box yMax] <= $strip_uy} {
    lappend strip_rows $row
  }
}
proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}
set taken [dict create]
foreach row $strip_rows {
  dict set taken [$row getName] {}
}
proc take {lx ly ux uy} {
  global strip_rows taken
  foreach row $strip_rows {
    set box [$row getBBox]
    if {[$box yMin] < $uy && [$box yMax] > $ly} {
      dict lappend taken [$row getName] [list $lx $ux]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    take [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
take $loop_lx $loop_ly $loop_ux $loop_uy

# the free position nearest to a target in one row, for a span of the given width, or {}
proc nearest_free {row target width} {
  global taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set free_from $origin
  set best {}
  foreach span [concat [lsort -integer -index 0 [dict get $taken [$row getName]]] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span lx ux
    # free interval from free_from to lx
    set low $free_from
    set high [expr {$lx - $width}]
    if {$high >= $low} {
      set x [expr {min(max($target, $low), $high)}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x < $low} {
        incr x $site
      }
      if {$x <= $high && ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
    set free_from [expr {max($free_from, $ux)}]
  }
  return $best
}

set moved 0
set largest_move 0.0
set report_file $::results/reports/spare_groups.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# group column row target_x target_y x y moved_um"
foreach index [lsort -integer [dict keys $groups]] {
  set cells [dict get $groups $index]
  if {[lsort [dict keys $cells]] ne [lsort $cell_order]} {
    error "spare place: group $index has cells [lsort [dict keys $cells]]"
  }
  set width 0
  foreach name $cell_order {
    incr width [[[dict get $cells $name] getMaster] getWidth]
  }
  set column [expr {$index / $rows}]
  set grid_row [expr {$index % $rows}]
  set target_x [expr {$strip_lx + round(($column + 0.5) * $pitch_x * $dbu)}]
  set target_y [expr {$strip_ly + round(($grid_row + 0.5) * $pitch_y * $dbu)}]

  # the legal position nearest to the target, by the distance of the group's centre
  set best {}
  foreach row $strip_rows {
    set box [$row getBBox]
    set row_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set dy [expr {abs($row_centre - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set x [nearest_free $row [expr {$target_x - $width / 2}] $width]
    if {$x eq ""} {
      continue
    }
    set distance [expr {$dy + abs($x + $width / 2 - $target_x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $x]
    }
  }
  if {$best eq ""} {
    error "spare place: no room for group $index"
  }
  lassign $best distance row x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  foreach name $cell_order {
    set inst [dict get $cells $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  take [expr {$x - $width}] $y $x [expr {$y + [[$row getBBox] dy]}]
  set move [expr {double($distance) / $dbu}]
  if {$move > 2 * $::row_height + $::site_width} {
    incr moved
  }
  set largest_move [expr {max($largest_move, $move)}]
  puts $report [format "%d %d %d %.3f %.3f %.3f %.3f %.3f" $index $column $grid_row [expr {double($target_x) / $dbu}] \
    [expr {double($target_y) / $dbu}] [expr {double($x - $width) / $dbu}] [expr {double($y) / $dbu}] $move]
}
close $report
puts [format "spare place: %d groups placed, %d moved off their grid point by more than a row, at most %.2f um" \
  [dict size $groups] $moved $largest_move]
