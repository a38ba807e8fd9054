source [file join [file dirname [info script]] settings.tcl]

set ::results $::env(RESULTS_DIR)
file mkdir $::results

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_sdc $::env(SDC_FILE)
  rc_setup
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

proc rc_setup {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops any grid analysis on the mesh.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets are routed on M5 and above, so they are estimated with its values.
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# bank macros by hierarchy
# Each name is cut at the shallowest level that splits the 24 macros into three groups of eight.
# Groups in natural order are banks 0 to 2, and the lanes within a bank follow the same order.
proc natural_key {name} {
  set key ""
  foreach token [regexp -all -inline {\d+|\D+} [string map {\\ {}} $name]] {
    if {[string is digit $token]} {
      set token [string repeat 0 [expr {8 - [string length $token]}]]$token
    }
    append key $token
  }
  return $key
}

proc natural_sort {names} {
  set keyed [lmap name $names {list [natural_key $name] $name}]
  return [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
}

proc bank_groups {names} {
  for {set depth 1} {$depth < 8} {incr depth} {
    set groups [dict create]
    foreach name $names {
      set path [split [string map {\\ {}} $name] .]
      dict lappend groups [join [lrange $path 0 [expr {$depth - 1}]] .] $name
    }
    set sizes [lsort -unique [lmap {key members} $groups {llength $members}]]
    if {[dict size $groups] == 3 && $sizes == 8} {
      return [lmap key [natural_sort [dict keys $groups]] {natural_sort [dict get $groups $key]}]
    }
  }
  error "bank macros do not split by hierarchy into three banks of eight"
}

proc bank_prefix {group} {
  set paths [lmap name $group {split [string map {\\ {}} $name] .}]
  set prefix {}
  foreach level [lindex $paths 0] {
    set depth [llength $prefix]
    if {[llength [lsort -unique [lmap path $paths {lindex $path $depth}]]] != 1} {
      break
    }
    lappend prefix $level
  }
  return [join $prefix .]
}
