source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
if { $::env(STAGE) eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif { [string match 5_* $::env(STAGE)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set reports $::env(REPORT_DIR)
file mkdir $reports

# SETUP
# Both corners are loaded, so late paths report at the slow one. The partitions' paths end and start at
# their pins, as their slow view gives them.
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/timing_setup.rpt
report_checks -path_delay max -group_path_count 500 -format end -digits 1 > $reports/timing_setup_ends.rpt

# SETUP BY INTERFACE
set slice_in [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]
set slice_out [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
set mesh_in [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] ack_valid ack_data[*] mc0_credit mc1_credit cpl_credit mesh_ready}]
set mesh_out [get_ports {mc0_valid mc0_data[*] mc1_valid mc1_data[*] cpl_valid cpl_data[*] req0_credit req1_credit ack_credit dir_ready}]
set by_interface $reports/timing_setup_interfaces.rpt
file delete $by_interface
foreach {label from to} [list \
  "mesh ports to registers" $mesh_in [all_registers] \
  "registers to mesh ports" [all_registers] $mesh_out \
  "hub registers to partitions" [all_registers] $slice_in \
  "partitions to hub registers" $slice_out [all_registers] \
  "between the top's registers" [all_registers] [all_registers] \
  "scan ports" [get_ports {scan_in[*] scan_en}] [all_registers] \
  "to scan outputs" $slice_out [get_ports {scan_out[*]}] \
  "AHB-Lite ports" [get_ports ahb_*] [all_registers]] {
  sta::redirect_file_append_begin $by_interface
  puts "== $label"
  sta::redirect_file_end
  report_checks -path_delay max -from $from -to $to -group_path_count 1 -format end -digits 1 >> $by_interface
}

# HOLD
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/timing_hold.rpt

# SUMMARY
# The worst end of each side at each corner.
sta::redirect_file_begin $reports/timing_summary.txt
foreach scene {slow fast} {
  foreach {side delay} {setup max hold min} {
    puts "== $side, $scene"
    report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 1
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
sta::redirect_file_end
