# SRAM clock gates
# The gate's own delay is part of every lead that the choice measures.

proc pin_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "is_clock == 1 && direction == input"]
}

# clock pins of the registers that launch an SRAM's address, data, enable and write-enable inputs
proc launching_registers {sram_cells} {
  set launch {}
  foreach pin [get_fanin -to [get_pins -of_objects $sram_cells -filter "direction == input && is_clock == 0"] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend launch $pin
    }
  }
  return $launch
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc is_sram_gate {inst} {
  return [string match {*u_clk_gate.u_icg} [$inst getName]]
}

proc is_feed {inst} {
  return [regexp {^sram_clk_gate_\d+_feed$} [$inst getName]]
}

# clock input and output of a gate or a buffer
proc clock_input {inst} {
  return [$inst findITerm [expr {[is_sram_gate $inst] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[is_sram_gate $inst] ? "GCLK" : "Y"}]]
}

# buffers whose chain of buffers leads back to the core root mux without a clock gate
proc ungated_tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [is_feed $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "is_clock == 1"]]} {
      continue
    }
    set driver $inst
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && ![is_feed $driver]} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [$driver getName] eq "u_clk_mux_core.u_mux"} {
      lappend found $inst
    }
  }
  return $found
}

proc nearest_pin {net x y skip} {
  set best [list 1e12 $x $y]
  foreach pin [$net getITerms] {
    if {[lsearch -exact $skip [$pin getInst]] >= 0} {
      continue
    }
    set box [$pin getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance [$box xMin] [$box yMin]]
    }
  }
  return $best
}

proc tune_sram_gates {gates} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set drivers [ungated_tree_buffers]
  puts "sram gates: [llength $drivers] ungated core tree buffers"

  # No SRAM clock may come more than the budget before the latest register, because the skew limit
  # binds where the lead is only an aim.
  set latest 0.0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set latest [expr {max($latest, [pin_arrival $pin])}]
    }
  }
  set floor [expr {$latest - $::sram_skew_budget}]
  puts [format "sram gates: latest core register at %.1f ps, SRAM clocks kept after %.1f ps" $latest $floor]

  set index 0
  foreach gate $gates {
    set name [$gate getName]
    set members {}
    foreach pin [[[clock_output $gate] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lappend members [[$pin getInst] getName]
      }
    }
    set sram_cells [get_cells $members]
    set launch_arrival [mean_arrival [launching_registers $sram_cells]]

    # a feed buffer of this gate
    $gate setDoNotTouch 0
    set feed_name sram_clk_gate_${index}_feed
    incr index
    set feed [odb::dbInst_create $block [$db findMaster [lindex $::sram_tap_sizes 0]] $feed_name]
    set feed_net [odb::dbNet_create $block ${feed_name}_out]
    [$feed findITerm Y] connect $feed_net
    # feeds run far, so they keep to the top signal layers
    keep_net_layers $::sram_feed_layers [get_nets ${feed_name}_out]

    # candidates with the nearest predicted lead first; the gate's delay is that of its start size
    set gate_delay [expr {[mean_arrival [clock_pins $sram_cells]] - [pin_arrival [get_pins $name/CLK]]}]
    lassign [$gate getLocation] gate_x gate_y
    set ranked {}
    foreach driver $drivers {
      set net [[$driver findITerm Y] getNet]
      set lead [expr {$launch_arrival - [pin_arrival [get_pins [$driver getName]/Y]] - $gate_delay}]
      set reach [lindex [nearest_pin $net $gate_x $gate_y [list $gate $feed]] 0]
      if {$reach > $::sram_tap_reach * $dbu} {
        set lead [expr {$lead - $::sram_feed_delay - $::sram_feed_delay_per_um * $reach / $dbu}]
      }
      lappend ranked [list [expr {abs($lead - $::sram_lead)}] $net]
    }

    set best {}
    set best_error 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::sram_tap_tries - 1}]] {
      set net [lindex $entry 1]
      lassign [nearest_pin $net $gate_x $gate_y [list $gate $feed]] reach near_x near_y
      set fed [expr {$reach > $::sram_tap_reach * $dbu}]
      [$feed findITerm A] disconnect
      set input [clock_input $gate]
      $input disconnect
      if {$fed} {
        [$feed findITerm A] connect $net
        $feed setLocation $near_x $near_y
        $feed setPlacementStatus PLACED
        $input connect $feed_net
      } else {
        $input connect $net
      }
      foreach feed_size [expr {$fed ? $::sram_tap_sizes : [lindex $::sram_tap_sizes 0]}] {
        $feed swapMaster [$db findMaster $feed_size]
        foreach size $::sram_gate_sizes {
          $gate swapMaster [$db findMaster $size]
          estimate_parasitics -placement
          set lead [expr {$launch_arrival - [mean_arrival [clock_pins $sram_cells]]}]
          set slew [tcl::mathfunc::max {*}[lmap pin [clock_pins $sram_cells] {get_property $pin slew_max_rise}]]
          set early [expr {max(0.0, $floor - [tcl::mathfunc::min {*}[lmap pin [clock_pins $sram_cells] {pin_arrival $pin}]])}]
          set error [expr {abs($lead - $::sram_lead) + 10 * $early + ($slew > $::sram_tap_slew ? 1000 + $slew : 0)}]
          if {$error < $best_error} {
            set best_error $error
            set best [list $net $fed $near_x $near_y $feed_size $size $lead $slew]
          }
        }
      }
    }

    lassign $best net fed near_x near_y feed_size size lead slew
    [$feed findITerm A] disconnect
    set input [clock_input $gate]
    $input disconnect
    if {$fed} {
      [$feed findITerm A] connect $net
      $feed setLocation $near_x $near_y
      $feed setPlacementStatus PLACED
      $feed swapMaster [$db findMaster $feed_size]
      $feed setDoNotTouch 1
      $input connect $feed_net
    } else {
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
      $input connect $net
    }
    $gate swapMaster [$db findMaster $size]
    $gate setDoNotTouch 1
    # Feed and gate output nets are kept from repair, as the release keeps its tap nets.
    [[clock_output $gate] getNet] setDoNotTouch 1
    if {$fed} {
      $feed_net setDoNotTouch 1
    }
    puts [format "sram lead: %s %s on %s%s, %.1f ps, slew %.1f ps" $name $size [$net getName] \
      [expr {$fed ? " by $feed_name" : ""}] $lead $slew]
  }
  estimate_parasitics -placement
}
