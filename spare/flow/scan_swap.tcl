source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] spare.tcl]
load_stage 2_2_pdn
check_spares_marked "scan swap"

set db [ord::get_db]
set block [ord::get_db_block]

# flops inside synchroniser wrappers keep their cells
set wrappers {}
set list [open $::env(SYNC_WRAPPERS)]
while {[gets $list line] >= 0} {
  lassign $line module path
  lappend wrappers "$path."
}
close $list

# Names in the database escape the brackets of generate blocks, the list of wrappers does not.
proc in_wrapper {name wrappers} {
  set name [string map {\\ {}} $name]
  foreach prefix $wrappers {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# scan enable
set scan_enable [[$block findBTerm scan_en_i] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    continue
  }
  if {[in_wrapper [$inst getName] $wrappers]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx$size for [$inst getName]"
  }
  set name [$inst getName]
  # A spare flop becomes a scan flop like every other; its dont_touch mark passes to the new cell.
  set spare [is_spare $inst]
  if {[$inst isDoNotTouch] && !$spare} {
    error "scan swap: [plain_name $inst] is dont_touch but no spare flop"
  }
  $inst setDoNotTouch 0
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "$name.qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  # SI takes the flop's own QN until the chains are stitched, which needs no tie cell per flop
  # and leaves the function unchanged while SE is low.
  [$scan_flop findITerm SI] connect $output
  $scan_flop setDoNotTouch $spare
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept in synchroniser wrappers"

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFH}]]
if {$remaining != $kept} {
  error "scan swap: $remaining plain flops left, $kept expected"
}

check_spares_marked "scan swap"

# spare groups on their grid, fixed, before global placement
source [file join [file dirname [info script]] spare_place.tcl]

global_connect
save_stage 2_3_scan
