# Each corner gets a session of its own. With several loaded, the fast view
# would take the slow corner's clock-to-output and hide hold misses at the top.
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(SET_RC_TCL)

# The abstract is written before extraction, which leaves the wires out of
# the database.
file mkdir $::env(VIEWS_DIR)
# The top places the odd slices in MY, so the abstract states that the
# partition may be mirrored.
if {$view_corner eq "slow"} {
  set lef_file $::env(VIEWS_DIR)/tsd_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  if {![regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
    error "views.tcl: no CLASS line in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
}

# The SDC is read without driving cells, which the timing model would
# otherwise count into every arc. From the tree on, the clock is propagated,
# so the model carries the slice's insertion delay.
set stage_number [string index $::env(STAGE) 0]
if {$stage_number >= 4} {
  set ::clock_tree_built 1
}
set ::env(SLICE_VIEWS) 1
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

write_timing_model -corner $view_corner -library_name tsd_slice_$view_corner $::env(VIEWS_DIR)/tsd_slice_$view_corner.lib
