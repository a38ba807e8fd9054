source [file join [file dirname [info script]] settings.tcl]

set ::results $::env(RESULTS_DIR)
file mkdir $::results

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_sdc $::env(SDC_FILE)
  rc_setup
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

proc rc_setup {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops any grid analysis on the mesh.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock nets are routed on M5 and above, so they are estimated with its values.
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}
