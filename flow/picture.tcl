read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells are too small to draw at this scale, so their density is shown as a heat map, and the
# supply grid is hidden.
set options {}
lappend options -display_option {{Nets/Power} false}
lappend options -display_option {{Nets/Ground} false}
lappend options -display_option {{Misc/Instances/Names} false}

if {[info exists ::env(CONGESTION)]} {
  set_routing_layers -signal M2-M7
  global_route -allow_congestion -verbose
  catch {gui::set_heatmap Routing rebuild} msg
  puts "heatmap: $msg"
  lappend options -display_option {{Heat Maps/Routing Congestion} true}
} elseif {[info exists ::env(ROUTED)]} {
  lappend options -display_option {{Instances/Physical/Fill cell} false}
} else {
  lappend options -display_option {{Heat Maps/Placement density} true}
}

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1000}]
save_image -resolution [expr {$width / $pixels}] {*}$options $::env(PICTURE)
