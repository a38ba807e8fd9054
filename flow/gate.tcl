set ::corners {ss tt ff}
set ::modes {func shift}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(GATE_DB)
read_constraints
rc_setup
propagate_clocks
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set report [open $::results/reports/gate.txt w]

proc fault {text} {
  upvar faults faults report report
  lappend faults $text
  puts $report "FAIL $text"
}

# endpoints and clocks
foreach mode $::modes {
  set_mode $mode
  with_output_to_variable text {check_setup -unconstrained_endpoints -no_clock -loops -verbose}
  # An input that drives nothing is listed too, and so is a pin that only a set_max_delay bounds.
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [llength [[$block findBTerm $name] getNet]] && [llength [[[$block findBTerm $name] getNet] getITerms]] == 0} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max -scenes ${mode}_ss]]} {
      continue
    }
    fault "$mode: $name is not constrained"
  }
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fault "$unconnected supply pins on no net"
}

# routing
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  fault "$unrouted signal nets without wires"
}
set wiring [check_wiring_faults]
puts "gate: $wiring wiring faults"
if {$wiring} {
  fault "$wiring wiring faults"
}
check_routed_drc -output_drc $::results/reports/gate_drc.rpt
set drc [open $::results/reports/gate_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
if {$markers} {
  fault "$markers router DRC markers"
}

# slack against the pending list
set pending {}
set list [open $::env(PENDING)]
while {[gets $list line] >= 0} {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend pending [lindex $line 0]
  }
}
close $list
foreach mode $::modes {
  set_mode $mode
  foreach corner $::corners {
    foreach {check delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -sort_by_slack] 0]
      if {$worst eq ""} {
        continue
      }
      set slack [get_property $worst slack]
      set key "$::env(DESIGN_NAME):slack:$check/$mode/[string toupper $corner]"
      puts $report [format "%-6s %-5s %-2s %8.1f ps" $check $mode $corner $slack]
      set listed 0
      foreach row $pending {
        if {[string match $row $key]} {
          set listed 1
        }
      }
      if {$slack < 0 && !$listed} {
        fault "$key: $slack ps"
      }
    }
  }
}
close $report

if {[llength $faults]} {
  error "gate: [llength $faults] faults, first: [lindex $faults 0]"
}
puts "gate: passed"
