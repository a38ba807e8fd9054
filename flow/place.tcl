source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_stitch

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
# buffer_ports leaves out inputs under case analysis, and both scan controls switch in use.
foreach port {scan_en_i scan_mode_i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
# Outside scan mode the scan output gates are constant, so buffer_ports leaves their ports out too.
for {set chain 0} {$chain < 12} {incr chain} {
  set port [get_ports "scan_out_o\[$chain\]"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port] \
    -buffer_name scan_out_${chain}_buffer -net_name scan_out_${chain}_buffered
}
repair_design_case_ports -max_wire_length $::max_wire_length
repair_tie_fanout -separation 1

# legal placement
detailed_placement -max_displacement $::max_displacement
improve_placement
check_placement -verbose

save_stage 3_place
