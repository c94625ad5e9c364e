set side $::env(TOP_MODEL_SIDE)
set corner $::env(TOP_MODEL_CORNER)
set out $::env(TOP_MODEL_DIR)
set platform $::env(PLATFORM_DIR)
if {$side ni {routed model} || $corner ni {slow fast}} {
  error "compare_top_model.tcl: side $side or corner $corner unknown"
}

# LIBRARIES
# One corner a session, as the views were written. The kit is loaded on both
# sides for the driving cell.
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}

# DESIGN
if {$side eq "routed"} {
  read_liberty $::env(TOP_SLICE_VIEWS)/tsd_slice_$corner.lib
  read_db $::env(TOP_FINAL)/6_final.odb
  read_spef $::env(TOP_FINAL)/6_final.spef
} else {
  # The abstract gives the link a master for the instance, and the timing
  # comes from the Liberty alone.
  read_liberty $::env(TOP_MODEL_LIB)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(TOP_MODEL_LEF)
  read_verilog $::env(TOP_MODEL_WRAPPER)
  link_design tsd_top_model
}

# CONSTRAINTS
# Before the tree is marked built, the SDC's port budgets stand against the
# clock source edge with no reference pin, the only form the model can take.
set ::SIGNOFF_MODE func
set ::clock_tree_built 0
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# PORT SLACKS
set mesh {req0_valid req0_data[*] req0_credit req1_valid req1_data[*] req1_credit
  ack_valid ack_data[*] ack_credit mc0_valid mc0_data[*] mc0_credit mc1_valid mc1_data[*] mc1_credit
  cpl_valid cpl_data[*] cpl_credit dir_ready mesh_ready}
set table [open $out/${side}_$corner.txt w]
puts $table "port direction setup hold"
set untimed 0
foreach port [get_ports $mesh] {
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {$slack eq "" || [string match -nocase "*inf*" $slack]} {
      lappend values inf
      incr untimed
    } else {
      lappend values [format %.2f $slack]
    }
  }
  puts $table "[get_full_name $port] [get_property $port direction] [join $values]"
}
close $table
puts "compare_top_model: $side $corner [llength [get_ports $mesh]] mesh ports, $untimed untimed checks"

set inputs [get_ports $mesh -filter "direction == input"]
set outputs [get_ports $mesh -filter "direction == output"]

# SLICE VIEWS ON MESH PATHS
# The slice's view rests on the SRAM's typical-only timing, so a mesh path
# through a slice would be an estimate.
if {$side eq "routed"} {
  set slice_pins [get_pins u_slice*/*]
  set through [llength [find_timing_paths -from $inputs -through $slice_pins -path_delay min_max -unconstrained]]
  incr through [llength [find_timing_paths -through $slice_pins -to $outputs -path_delay min_max -unconstrained]]
  puts "compare_top_model: $side $corner mesh paths through a slice: $through"
}

foreach {delay check} {max setup min hold} {
  report_checks -path_delay $delay -from $inputs -group_path_count 3 -digits 1 -format full_clock_expanded \
    > $out/${side}_${corner}_${check}_inputs.rpt
  report_checks -path_delay $delay -to $outputs -group_path_count 3 -digits 1 -format full_clock_expanded \
    > $out/${side}_${corner}_${check}_outputs.rpt
}
