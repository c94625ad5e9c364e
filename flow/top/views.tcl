# Each corner gets a session of its own. With several loaded, the fast view
# would take the slow corner's clock-to-output.
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SET_RC_TCL)

# ABSTRACT
file mkdir $::env(VIEWS_DIR)
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tsd_top.lef
  source [file join [file dirname [info script]] abstract_outline.tcl]
  abstract_outline $::env(VIEWS_DIR)/tsd_top.lef
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the driving cell into every arc, so its line
# is left out of a copy of the SDC.
set channel [open $::env(TOP_SDC)]
set constraints [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $constraints "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  error "views.tcl: expected one set_driving_cell line in $::env(TOP_SDC), found $dropped"
}
set view_sdc $::env(OBJECTS_DIR)/views_$view_corner.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $view_sdc
set_propagated_clock [all_clocks]

read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -corner $view_corner -library_name tsd_top_$view_corner $::env(VIEWS_DIR)/tsd_top_$view_corner.lib
