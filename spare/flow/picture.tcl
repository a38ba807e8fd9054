read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# routed layout without fill and supply grid, the spare groups highlighted
set options {}
lappend options -display_option {{Nets/Power} false}
lappend options -display_option {{Nets/Ground} false}
lappend options -display_option {{Misc/Instances/Names} false}
lappend options -display_option {{Instances/Physical/Fill cell} false}

set count [select -type Inst -name {g_spare*u_group*} -highlight 0]
puts "picture: $count spare cells highlighted"

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1000}]
save_image -resolution [expr {$width / $pixels}] {*}$options $::env(PICTURE)
