set ::corners {ss ff}
set ::modes {func shift}
set ::clock_tree_built 1
source flow/setup.tcl
load_stage eco_2_routed
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set reports $::results/reports
set log [open $reports/eco_repair.txt w]

# worst slack over modes and corners
proc worst {delay} {
  set worst ""
  foreach mode $::modes {
    foreach corner $::corners {
      set path [lindex [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -sort_by_slack] 0]
      if {$path ne ""} {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}
set setup [worst max]
set hold [worst min]
puts $log "before repair: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"

# Hold is held to the routed margin of the release, since sign-off's extraction reads hold up to
# 7 ps worse than this one.
if {$setup < 0 || $hold < $::routed_hold_margin} {
  # the nets of the difference: those that the layout stage routed
  set free [dict create]
  set list [open $reports/rerouted_nets.txt]
  while {[gets $list line] >= 0} {
    dict set free $line 1
  }
  close $list
  set start [dict create]
  set list [open $reports/start_cells.txt]
  while {[gets $list line] >= 0} {
    dict set start $line 1
  }
  close $list

  # freeze start cells and untouched nets
  # The repair can then only size the new cells and buffer the new and changed nets.
  foreach inst [$block getInsts] {
    if {[dict exists $start [string map {\\ {}} [$inst getName]]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free [string map {\\ {}} [$net getName]]]} {
      $net setDoNotTouch 1
    }
  }
  unset_dont_use [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
  repair_routed_design -setup_margin 0 -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts $log "after repair: worst setup [format %.1f [worst max]] ps, worst hold [format %.1f [worst min]] ps"
} else {
  puts $log "no repair: both met"
}
close $log
save_stage 5_2_route
