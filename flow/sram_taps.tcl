# SRAM clock taps
# Each tap buffer drives the clock pin of one SRAM. It is fed from the ungated core tree
# net that puts those pins the chosen lead ahead of the registers that launch their inputs. A net
# further than the reach away feeds it through a feed buffer beside the net's nearest pin.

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

proc is_tap {inst} {
  return [regexp {^sram_clk_tap_\d+(_feed)?$} [$inst getName]]
}

# buffers whose chain of buffers leads back to the core root mux without a clock gate
proc ungated_tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [is_tap $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "is_clock == 1"]]} {
      continue
    }
    set driver $inst
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && ![is_tap $driver]} {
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

proc tune_sram_taps {parasitics} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set drivers [ungated_tree_buffers]
  puts "sram taps: [llength $drivers] ungated core tree buffers"

  # No SRAM clock may come more than the budget before the latest register, because the skew limit
  # binds where the lead is only an aim.
  set latest 0.0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set latest [expr {max($latest, [pin_arrival $pin])}]
    }
  }
  set floor [expr {$latest - $::sram_skew_budget}]
  puts [format "sram taps: latest core register at %.1f ps, SRAM clocks kept after %.1f ps" $latest $floor]

  foreach buffer [$block getInsts] {
    if {![regexp {^sram_clk_tap_\d+$} [$buffer getName]]} {
      continue
    }
    set name [$buffer getName]
    set members {}
    foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lappend members [[$pin getInst] getName]
      }
    }
    set sram_cells [get_cells $members]
    set launch_arrival [mean_arrival [launching_registers $sram_cells]]

    # a feed buffer of this tap, made now if none stands yet
    $buffer setDoNotTouch 0
    set feed [$block findInst ${name}_feed]
    if {$feed eq "NULL"} {
      set feed [odb::dbInst_create $block [$db findMaster [lindex $::sram_tap_sizes 0]] ${name}_feed]
      set feed_net [odb::dbNet_create $block ${name}_feed_out]
      [$feed findITerm Y] connect $feed_net
      # feeds run far, so they keep to the top signal layers
      set_net_routing -layers $::sram_feed_layers [get_nets ${name}_feed_out]
    } else {
      $feed setDoNotTouch 0
      set feed_net [[$feed findITerm Y] getNet]
    }

    # candidates with the nearest predicted lead first
    set tap_delay [expr {[mean_arrival [clock_pins $sram_cells]] - [pin_arrival [get_pins $name/A]]}]
    lassign [$buffer getLocation] tap_x tap_y
    set ranked {}
    foreach driver $drivers {
      set net [[$driver findITerm Y] getNet]
      set lead [expr {$launch_arrival - [pin_arrival [get_pins [$driver getName]/Y]] - $tap_delay}]
      set reach [lindex [nearest_pin $net $tap_x $tap_y [list $buffer $feed]] 0]
      if {$reach > $::sram_tap_reach * $dbu} {
        set lead [expr {$lead - $::sram_feed_delay - $::sram_feed_delay_per_um * $reach / $dbu}]
      }
      lappend ranked [list [expr {abs($lead - $::sram_lead)}] $net]
    }

    set best {}
    set best_error 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::sram_tap_tries - 1}]] {
      set net [lindex $entry 1]
      lassign [nearest_pin $net $tap_x $tap_y [list $buffer $feed]] reach near_x near_y
      set fed [expr {$reach > $::sram_tap_reach * $dbu}]
      set input [$feed findITerm A]
      $input disconnect
      set input [$buffer findITerm A]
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
        foreach size $::sram_tap_sizes {
          $buffer swapMaster [$db findMaster $size]
          {*}$parasitics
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
    set input [$buffer findITerm A]
    $input disconnect
    if {$fed} {
      [$feed findITerm A] connect $net
      $feed setLocation $near_x $near_y
      $feed swapMaster [$db findMaster $feed_size]
      $feed setDoNotTouch 1
      $input connect $feed_net
    } else {
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
      $input connect $net
    }
    $buffer swapMaster [$db findMaster $size]
    $buffer setDoNotTouch 1
    # Feed and tap nets are kept from repair, because a repair buffer there delayed a bank's clock
    # well past its chosen lead and failed setup on its read data.
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
    if {$fed} {
      $feed_net setDoNotTouch 1
    }
    puts [format "sram lead: %s %s on %s%s, %.1f ps, slew %.1f ps" $name $size [$net getName] \
      [expr {$fed ? " by a feed" : ""}] $lead $slew]
  }
  {*}$parasitics
}
