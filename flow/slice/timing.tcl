# Placed timing at one corner, from the project's SDC, with placement
# parasitics. The flow's own reports mix both corners in one session.
set report_corner $::env(REPORT_CORNER)
set ::env(CORNERS) $report_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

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

# PATHS
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
