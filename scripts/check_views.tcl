set name $::env(VIEW_DESIGN)

# abstract as a macro
read_lef $::env(VIEW_TECH_LEF)
read_lef -library $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  error "the LEF holds no macro $name"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set layers [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers "[$mterm getSigType]:[[$box getTechLayer] getName]"
    }
  }
}
set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts [format "VIEW lef size %.3f %.3f pins %d" [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]]]
puts "VIEW lef shapes $layers"
puts "VIEW lef obstructions $obstructions"

# timing model
read_liberty $::env(VIEW_LIB)
set cell [get_lib_cells */$name]
if {[llength $cell] != 1} {
  error "the Liberty holds [llength $cell] cells named $name"
}
puts "VIEW lib [get_name [get_property $cell library]] pins [llength [get_lib_pins -of_objects $cell]]"

# the model in a design of its own
read_verilog $::env(VIEW_WRAPPER)
link_design ${name}_readback
puts "VIEW instance pins [llength [get_pins u_block/*]]"
foreach {from to} $::env(VIEW_ARCS) {
  with_output_to_variable text {report_edges -from [get_pins u_block/$from] -to [get_pins u_block/$to] -digits 2}
  puts "VIEW arc $from $to [string map {\n { | }} [string trim $text]]"
}
