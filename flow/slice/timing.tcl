# Timing at one corner, from the project's SDC. The flow's own reports mix
# both corners in one session. Before the tree the clock is ideal and the
# wires are estimated from placement. From the tree on the clock is
# propagated, and routed stages are extracted.
set report_corner $::env(REPORT_CORNER)
set ::env(CORNERS) $report_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(SET_RC_TCL)
set stage_number [string index $::env(STAGE) 0]
if {$stage_number >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(SLICE_SDC)
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage_number >= 5 && $::env(STAGE) ne "5_1_grt"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$::env(STAGE)_$::env(CORNERS).spef
  read_spef $::env(OBJECTS_DIR)/$::env(STAGE)_$::env(CORNERS).spef
} else {
  estimate_parasitics -placement
}

# These groups only part the port paths from the paths inside the slice in
# the reports.
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

# SUMMARY
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
if {$stage_number >= 4} {
  report_clock_skew
}

# PATHS
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
