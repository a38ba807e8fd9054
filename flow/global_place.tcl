source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_scan

# bank registers under their bank
# The address, enable and write registers of a bank are kept in a band below its eight SRAMs,
# so that the grant-to-bank transport is the one long wire of the reload stages.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::bank_master} {
    lappend banks [$inst getName]
  }
}
set bank_index 0
foreach group [bank_groups $banks] {
  set boxes [lmap name $group {[$block findInst $name] getBBox}]
  set low_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set high_y [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - round($::macro_halo * $dbu)}]
  set low_y [expr {$high_y - round($::bank_register_depth * $dbu)}]

  set region [odb::dbRegion_create $block bank_$bank_index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low_x $low_y $high_x $high_y
  set members [odb::dbGroup_create $region bank_${bank_index}_registers]
  set prefix "[bank_prefix $group]."
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      $members addInst $inst
      incr count
    }
  }
  puts "bank $bank_index: $count cells of $prefix in a band under the bank"
  incr bank_index
}

global_placement -timing_driven -density $::place_density
save_stage 3_1_global
