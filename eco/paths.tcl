# Slow-corner paths of revision 1.1 for the record: into the grant register of pass select and into
# the register read data, on extracted wires, for the layout that PATHS_DB names (the release's or
# the revision's). The revision's paths from the pass-select copy of HOLD are reported as well.
set ::corners ss
set ::modes func
set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(PATHS_DB)
read_constraints
rc_setup
propagate_clocks
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

set out [open $::env(PATHS_OUT) w]
proc worst {label pins {from {}}} {
  global out
  if {[llength $pins] == 0} {
    puts $out [format "%-34s %s" $label "no such pins"]
    return
  }
  set args [list -to $pins -path_delay max -sort_by_slack]
  if {$from ne ""} {
    set args [list -from $from -to $pins -path_delay max -sort_by_slack]
  }
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    puts $out [format "%-34s %s" $label "no path"]
    return
  }
  puts $out [format "%-34s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst "into grant_q" [get_pins -quiet {u_pass_select.grant_q*/D}]
worst "into grant_valid_q" [get_pins -quiet {u_pass_select.grant_valid_q*/D}]
worst "into credit_q" [get_pins -quiet {u_pass_select.credit_q*/D}]
worst "into rdata_q" [get_pins -quiet {u_reg_if.rdata_q*/D}]
worst "into admit_q" [get_pins -quiet {u_slot_alloc.admit_q*/D}]
set copy [get_cells -quiet {u_pass_select.hold_q*}]
if {[llength $copy]} {
  worst "HOLD copy into grant_q" [get_pins -quiet {u_pass_select.grant_q*/D}] $copy
  worst "HOLD copy into rdata_q" [get_pins -quiet {u_reg_if.rdata_q*/D}] $copy
  worst "HOLD register into HOLD copy" [get_pins -quiet {u_pass_select.hold_q*/D}] [get_cells -quiet {u_reg_if.hold_q*}]
  worst "HOLD register into admit_q" [get_pins -quiet {u_slot_alloc.admit_q*/D}] [get_cells -quiet {u_reg_if.hold_q*}]
}
close $out
