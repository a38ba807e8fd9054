read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply grid is hidden, so that cells, macros and keep-outs show.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 1200.0}] $::env(PICTURE)
