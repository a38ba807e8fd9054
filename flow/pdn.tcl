source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M6 are sparse so that signals keep most of them. M7 straps only carry the stack from M6
# up to the M8 and M9 mesh, which is dense because the chip's bumps feed it.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  dict with ::strap($layer) {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing [expr {$pitch / 2 - $width}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 straps, and between M8 and M9, come closer than the deck allows at the
# default cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The SRAM supply pins are M4 bars across the macro, reached by dense M5 straps over it.
define_pdn_grid -name banks -macro -cells $::bank_master -voltage_domains CORE -halo {0 0 0 0}
dict with ::macro_strap(M5) {
  add_pdn_stripe -grid banks -layer M5 -width $width -pitch $pitch -offset $offset -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# The descriptor SRAMs are 14.6 by 6 um, so the core's M7 straps cross each of them with one net
# only, and its M6 straps once or not at all. Their own grid reaches the M8 mesh on M5 to M7.
define_pdn_grid -name descriptors -macro -cells $::desc_master -voltage_domains CORE -halo {0 0 0 0}
foreach layer {M5 M6 M7} {
  dict with ::macro_strap($layer) {
    add_pdn_stripe -grid descriptors -layer $layer -width $width -pitch $pitch -offset $offset -spacing [expr {$pitch / 2 - $width}]
  }
}
add_pdn_connect -grid descriptors -layers {M4 M5}
add_pdn_connect -grid descriptors -layers {M5 M6}
add_pdn_connect -grid descriptors -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid descriptors -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
