# spare cells of revision 1.3
# The spare groups (g_spare[N].u_group) and the identifier's tie pairs (u_reg_if.u_rev_ties) are
# found by name; names in the database escape the brackets of generate blocks.
set ::spare_group_pattern {^g_spare\[(\d+)\]\.u_group\.(u_\w+)$}
set ::spare_tie_pair_pattern {^u_reg_if\.u_rev_ties\.u_bit(\d)_(hi|lo)$}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_spare {inst} {
  set name [plain_name $inst]
  return [expr {[regexp $::spare_group_pattern $name] || [regexp $::spare_tie_pair_pattern $name]}]
}

proc spare_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

# the spare flops, which the scan swap, the stitch and the clock tree must connect
proc spare_flops {} {
  set flops {}
  foreach inst [spare_insts] {
    if {[regexp {\.u_flop_\d+$} [plain_name $inst]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Every spare cell is dont_touch, so that no repair resizes, buffers or removes it. A stage that
# must connect a spare flop lifts the mark for that edit alone and sets it again.
proc mark_spares {} {
  set count 0
  foreach inst [spare_insts] {
    $inst setDoNotTouch 1
    incr count
  }
  return $count
}

proc check_spares_marked {stage} {
  set insts [spare_insts]
  set unmarked [lmap inst $insts {expr {[$inst isDoNotTouch] ? [continue] : [plain_name $inst]}}]
  if {[llength $unmarked] > 0} {
    error "$stage: [llength $unmarked] spare cells are not dont_touch, such as [lindex $unmarked 0]"
  }
  puts "$stage: [llength $insts] spare cells, all dont_touch"
}

# the grid of spare groups: the nominal pitch in x and y, from which the stage takes as many
# columns and rows as the strip holds; groups keep out of the descriptor macros and this reach
# around them, where pass select closes its loop
set ::spare_pitch {20.0 21.0}
set ::spare_pass_select_reach 10.0

# removal margin of the reset synchronisers on the routed database, against sign-off reading 10 ps
# worse than the flow's extraction
set ::routed_removal_margin 20
