# Pictures of the region that revision 1.1 changed. AREA (x1 y1 x2 y2 in um) names the region, else
# it is the box of the cells that NEW_CELLS lists, with a margin. The DEF may be the whole layout or
# one cut down to the new cells (scripts/def_subset.py).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(AREA)]} {
  lassign $::env(AREA) x1 y1 x2 y2
} else {
  set names [dict create]
  set list [open $::env(NEW_CELLS)]
  while {[gets $list line] >= 0} {
    dict set names [lindex $line 0] 1
  }
  close $list
  set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $names [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "picture: none of the new cells is in $::env(DEF_FILE)"
  }
  set margin [expr {5 * $dbu}]
  set x1 [expr {([tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] - $margin) / double($dbu)}]
  set y1 [expr {([tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] - $margin) / double($dbu)}]
  set x2 [expr {([tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] + $margin) / double($dbu)}]
  set y2 [expr {([tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]] + $margin) / double($dbu)}]
  puts "picture: [llength $boxes] new cells in ($x1 $y1) to ($x2 $y2) um"
}
set options {}
foreach option {{Nets/Power} {Nets/Ground} {Instances/Physical/Fill cell} {Misc/Instances/Names}} {
  lappend options -display_option [list $option false]
}
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1000}]
save_image -area [list $x1 $y1 $x2 $y2] -resolution [expr {($x2 - $x1) / $pixels}] {*}$options $::env(PICTURE)
