set ::corners {ss tt ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
read_db $::results/final/$::env(DESIGN_NAME).odb

set views $::env(VIEWS)
set name $::env(DESIGN_NAME)
set mode $::env(MODE)

# every corner in one session
# The port delays count from the register clock pin nearest the mean arrival of its clock, and
# with all three corners loaded that pin is chosen for all of them at once.
foreach corner $::corners {
  define_scene $corner -liberty $::env(LIB_FILES_[string toupper $corner])
}
read_spef $views/${name}_ss.spef
read_sdc $::env(SDC_FILE_[string toupper $mode])

# resolved constraints
set sdc_file $views/${name}_$mode.sdc
write_sdc -digits 4 $sdc_file

# The writer names the slow library of the port driver and one library of each corner in a lib-cell
# pattern. The driver loses its library and the patterns are widened, so that the file serves a
# session that has read any one corner, and the copies are dropped.
set handle [open $sdc_file]
set lines {}
set seen [dict create]
foreach line [split [string trimright [read $handle] \n] \n] {
  regsub -all {\{asap7sc7p5t_\w+?_(SS|TT|FF)_nldm_\d+/} $line "\{*/" line
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if {[string match {*get_lib_cells*} $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend lines $line
}
close $handle
set handle [open $sdc_file w]
puts $handle [join $lines \n]
close $handle

# reference pins and their clock arrivals
set report [open $::results/reports/views_${mode}_reference.txt w]
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set index [lsearch $words -reference_pin]
  if {$index < 0} {
    puts $report "[get_name $clock] none"
    continue
  }
  set pin [lindex $words $index+1]
  set arrivals {}
  foreach corner $::corners {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {[regexp {\(([\w]+) \^\) r ([\d.]+):([\d.]+)} $text -> edge early late]} {
      lappend arrivals "$corner $early:$late"
    }
  }
  puts $report "[get_name $clock] [get_full_name $pin] [join $arrivals {, }]"
}
close $report
