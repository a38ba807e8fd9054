source [file join [file dirname [info script]] settings.tcl]
# procedures in place of the commands that OpenROAD lacks
source $::env(ROUTER_PROCS)

set ::results $::env(RESULTS_DIR)
file mkdir $::results

# corners and modes
# A stage that sets ::corners or ::modes before this file gets one timing scene for each pair.
# The slow libraries are read first, so cells link to them.
if {![info exists ::corners]} {
  set ::corners ss
}
foreach corner $::corners {
  foreach lib $::env(LIB_FILES_[string toupper $corner]) {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_constraints
  rc_setup
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    propagate_clocks
  }
}

proc propagate_clocks {} {
  if {![info exists ::modes]} {
    set_propagated_clock [all_clocks]
    return
  }
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc read_constraints {} {
  if {![info exists ::modes]} {
    read_sdc $::env(SDC_FILE)
    if {[llength $::corners] > 1} {
      foreach corner $::corners {
        define_scene $corner -liberty $::env(LIB_FILES_[string toupper $corner])
      }
    }
    return
  }
  foreach mode $::modes {
    read_sdc -mode $mode $::env(SDC_FILE_[string toupper $mode])
  }
  foreach mode $::modes {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env(LIB_FILES_[string toupper $corner])
    }
  }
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
  # With the extraction rules read, estimates foretell the extracted wires. The SRAM taps are chosen
  # on such estimates, and with set_wire_rc alone their leads came out up to 55 ps larger once routed.
  read_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_dont_use $::env(DONT_USE_CELLS)
  # Repairs aim under the kit's 320 ps slew limit, because sign-off's extraction reads the slew of
  # weak hold buffers up to 45 ps higher than the flow's.
  foreach mode [expr {[info exists ::modes] ? $::modes : {{}}}] {
    if {$mode ne ""} {
      set_mode $mode
    }
    set_max_transition $::max_transition [current_design]
  }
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
