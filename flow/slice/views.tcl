# Each corner gets a session of its own. With several loaded, the fast view
# would take the slow corner's clock-to-output and hide hold misses at the top.
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC is read without driving cells, which the timing model would
# otherwise count into every arc.
set ::env(SLICE_VIEWS) 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -corner $view_corner -library_name tsd_slice_$view_corner $::env(VIEWS_DIR)/tsd_slice_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tsd_slice.lef
}
