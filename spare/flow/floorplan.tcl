source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] spare.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# spare cells and identifier tie pairs are dont_touch from here to the end of the layout
puts "floorplan: [mark_spares] spare cells marked dont_touch"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set banks {}
set descriptors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  switch -- [$master getName] \
    $::bank_master {lappend banks [$inst getName]} \
    $::desc_master {lappend descriptors [$inst getName]}
}
if {[llength $banks] != 24 || [llength $descriptors] != 2} {
  error "expected 24 $::bank_master and 2 $::desc_master, found [llength $banks] and [llength $descriptors]"
}

set bank_cell [[ord::get_db] findMaster $::bank_master]
set macro_width [expr {double([$bank_cell getWidth]) / $dbu}]
set macro_height [expr {double([$bank_cell getHeight]) / $dbu}]
set row_width [expr {24 * $macro_width + 12 * $::bank_channel + 11 * $::bank_gap}]

# outline
set core_width $::core_width
set core_height $::core_height
if {$core_width < $row_width} {
  error "floorplan: core width $core_width um is less than the macro row's $row_width um"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, %.1f%% of the core before taps" $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "outline: core %.3f x %.3f um, macro row %.2f um" $core_width $core_height $row_width]

set core_lx $::core_margin
set core_ly $::core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $::core_margin}]
set die_uy [expr {$core_uy + $::core_margin}]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
rc_setup

set bank_groups [bank_groups $banks]

# macro row along the north edge
# The flipped orientations put the clock pin near the strip. The row is kept flush with the west
# core edge unless both leftover strips can take rows of the least tapped width.
set spare [expr {$core_width - $row_width}]
if {$spare / 2 >= $::min_row_width} {
  set row_lx [expr {$core_lx + $spare / 2}]
} else {
  set row_lx $core_lx
}
# The pins sit 0.060 um from the LEF origin edge, so after the flip the macro bottom is set so
# that every pin lies on an M4 track (offset 0.012, pitch 0.048).
set pin_offset 0.060
set track_offset 0.012
set track_pitch 0.048
set pin_y [expr {$core_uy - $pin_offset}]
set pin_y [expr {$track_offset + floor(($pin_y - $track_offset) / $track_pitch + 1e-9) * $track_pitch}]
set row_ly [expr {$pin_y + $pin_offset - $macro_height}]

set pair_pitch [expr {2 * $macro_width + $::bank_channel + $::bank_gap}]
set pair 0
set bank_index 0
foreach group $bank_groups {
  set lane 0
  foreach name $group {
    set pair_x [expr {$row_lx + $pair * $pair_pitch}]
    if {$lane % 2 == 0} {
      place_macro -macro_name $name -location [list $pair_x $row_ly] -orientation R180 -exact
    } else {
      set x [expr {$pair_x + $macro_width + $::bank_channel}]
      place_macro -macro_name $name -location [list $x $row_ly] -orientation MX -exact
      incr pair
    }
    puts "bank $bank_index lane $lane: $name"
    incr lane
  }
  incr bank_index
}
set row_ux [expr {$row_lx + $row_width}]

# keep-outs in the pin channels, the gaps and narrow side strips
set halo $::macro_halo
for {set pair 0} {$pair < 12} {incr pair} {
  set west [expr {$row_lx + $pair * $pair_pitch + $macro_width}]
  create_blockage -region [list $west [expr {$row_ly - $halo}] [expr {$west + $::bank_channel}] $core_uy]
  if {$pair < 11} {
    set back [expr {$west + $::bank_channel + $macro_width}]
    create_blockage -region [list $back [expr {$row_ly - $halo}] [expr {$back + $::bank_gap}] $core_uy]
  }
}
if {$row_lx > $core_lx && $row_lx - $core_lx < $::min_row_width} {
  create_blockage -region [list $core_lx $row_ly $row_lx $core_uy]
}
if {$core_ux > $row_ux && $core_ux - $row_ux < $::min_row_width} {
  create_blockage -region [list $row_ux $row_ly $core_ux $core_uy]
}

# descriptor macros in the middle of the strip
# Pins face each other across the space between them, where pass select is placed.
set desc_cell [[ord::get_db] findMaster $::desc_master]
set desc_width [expr {double([$desc_cell getWidth]) / $dbu}]
set desc_height [expr {double([$desc_cell getHeight]) / $dbu}]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set desc_y [expr {($core_ly + $row_ly - $desc_height) / 2}]
set desc_y [expr {floor($desc_y / $track_pitch) * $track_pitch}]
lassign [natural_sort $descriptors] desc_west desc_east
place_macro -macro_name $desc_west -exact -orientation MY \
  -location [list [expr {$centre_x - $::desc_spacing / 2 - $desc_width}] $desc_y]
place_macro -macro_name $desc_east -exact -orientation R0 \
  -location [list [expr {$centre_x + $::desc_spacing / 2}] $desc_y]

# rows and taps
tapcell -distance $::tap_distance -tapcell_master $::tap_master -endcap_master $::tap_master \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::min_row_width

source [file join [file dirname [info script]] .. .. flow pins.tcl]

save_stage 2_1_floorplan
