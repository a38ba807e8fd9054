set database $::env(CHECK_DB)
set sdc_file $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_file $::env(CHECK_OUT)
set trees $::env(CHECK_TREES)

# libraries and layout
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[file extension $database] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Figures are nominal for the corner, so the SDC's derates are taken off.
unset_timing_derate

# The timer passes no rising edge through a clock gate whose test enable is held at 1, so every
# register behind a gate would lose its clock in shift. The case on scan_en_i is lifted for that.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en_i]
}

# parasitics
source $::env(ROUTER_PROCS)
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics extracted
} else {
  # clock nets are routed on M5 and above
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

set out [open $out_file w]
puts $out "session\t$mode\t$corner\t$parasitics"

# walk each tree from its root mux
set macros {}
foreach {domain root} $trees {
  set root_cell [get_cells -quiet $root]
  if {[llength $root_cell] == 0} {
    puts $out "missing_root\t$domain\t$root"
    continue
  }
  foreach pin [get_pins -of_objects $root_cell] {
    if {[llength [get_property $pin clocks]] > 0} {
      puts $out "tree_pin\t$domain\t[get_full_name $pin]\t[get_property $pin slew_max]"
    }
  }
  set frontier [get_pins -of_objects $root_cell -filter "direction == output"]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set cell [get_cells -of_objects $load]
        if {[get_property $load is_register_clock]} {
          set kind register
          if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            set kind macro
            lappend macros $cell
          }
          puts $out "sink\t$domain\t$kind\t$name\t[get_property $load arrival_max_rise]\t[get_property $load slew_max]"
          continue
        }
        puts $out "tree_pin\t$domain\t$name\t[get_property $load slew_max]"
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[llength [get_property $output clocks]] > 0} {
            puts $out "tree_pin\t$domain\t[get_full_name $output]\t[get_property $output slew_max]"
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
}

# registers that launch the SRAM inputs
foreach macro $macros {
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      lappend inputs $pin
    }
  }
  set launches {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend launches [get_property $start arrival_max_rise]
    }
  }
  puts $out "launch\t[get_full_name $macro]\t[join $launches ,]"
}

puts $out "end"
close $out
