# pins from the pin-order file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]

# The west pins stay below the macro row, where M4 is free of macro obstructions.
set strip_uy [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::bank_master} {
    set strip_uy [expr {min($strip_uy, double([[$inst getBBox] yMin]) / $dbu - $::macro_halo)}]
  }
}

set sections {}
set order [open [file join [file dirname [info script]] pin_order.txt]]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^\[(south|west) (\w+) ([\d.]+) ([\d.]+)\]$} $line -> edge name start end]} {
    lappend sections [list $edge $start $end {}]
  } elseif {[llength $sections] > 0} {
    lset sections end 3 [concat [lindex $sections end 3] [list $line]]
  } else {
    error "pin order: port $line before the first section"
  }
}
close $order


set placed {}
foreach section $sections {
  lassign $section edge start end names
  set layer $::pin_layer($edge)
  if {$edge eq "south"} {
    set low $core_lx
    set high $core_ux
  } else {
    set low $core_ly
    set high $strip_uy
  }
  set from [expr {$low + $start * ($high - $low)}]
  set to [expr {$low + $end * ($high - $low)}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order: no port $name"
    }
    set along [expr {$from + $index * $step}]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $along 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary
    }
    lappend placed $name
    incr index
  }
}

# every port has its place
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pin order: port [$bterm getName] is missing"
  }
}
