set ::corners $::env(CORNER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(STAGE)

if {$::env(PARASITICS) eq "extracted"} {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set report [open $::results/reports/$::env(STAGE)_clocks_$::corners.txt w]

proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# latency and skew of the registers in each functional domain
foreach clock {core_clk fab_clk chan_clk reg_clk} {
  set low 1e9
  set high -1e9
  set worst_slew 0.0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [arrival $pin]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
  }
  puts $report [format "%-9s latency %6.1f to %6.1f ps  skew %5.1f ps  clock pin slew up to %5.1f ps" \
    $clock $low $high [expr {$high - $low}] $worst_slew]
}

# fab tree against the core tree at fill_xfer
set core_side [mean_arrival [get_pins -of_objects [get_cells {u_fill_xfer.core_*}] -filter "is_clock == 1 && direction == input"]]
set fab_side [mean_arrival [get_pins -of_objects [get_cells {u_fill_xfer.fab_*}] -filter "is_clock == 1 && direction == input"]]
puts $report [format "fill_xfer core side %6.1f ps  fab side %6.1f ps  difference %5.1f ps" $core_side $fab_side [expr {$core_side - $fab_side}]]

# SRAM clock lead over the mean of the registers that launch their inputs
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  set launch {}
  foreach pin [get_fanin -to [get_pins -of_objects $sram -filter "direction == input && is_clock == 0"] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend launch $pin
    }
  }
  set clock_pin [get_pins -of_objects $sram -filter "is_clock == 1"]
  puts $report [format "sram %-45s lead %6.1f ps  slew %5.1f ps" [get_full_name $sram] \
    [expr {[mean_arrival $launch] - [arrival $clock_pin]}] [get_property $clock_pin slew_max_rise]]
}
close $report
