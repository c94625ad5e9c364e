# HOLD ON THE ROUTED TOP
# On the compact outline the mesh input paths came out of detailed routing 9 to 10 ps below the margin
# that the repairs after the tree and after global routing had left them, since their long wires were
# estimated slower than they extract. Each path that extraction puts within TOP_ROUTED_HOLD_MARGIN ps
# gets its hold buffers here. Only the new buffers are placed, and only the nets that they change are
# routed again. The flow sources this hook inside a procedure: shared names are global.
set ::block [ord::get_db_block]
set margin $::env(TOP_ROUTED_HOLD_MARGIN)

# The timer reads the extraction from SPEF, as the final report does.
proc ::routed_hold_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
define_process_corner -ext_model_index 0 X
::routed_hold_extract 5_2_route_hold_before
puts [format "routed_hold: worst hold before %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REPAIR
set old_cells [dict create]
foreach inst [$::block getInsts] {
  dict set old_cells [$inst getName] [$inst getPlacementStatus]
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose

set new_cells {}
foreach inst [$::block getInsts] {
  if { ![dict exists $old_cells [$inst getName]] } {
    lappend new_cells $inst
  }
}
puts "routed_hold: [llength $new_cells] hold buffers"

# PLACEMENT
# The old cells are locked while the new ones are legalized, and get their status back afterwards.
foreach inst [$::block getInsts] {
  if { [dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if { [dict exists $old_cells $name] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus [dict get $old_cells $name]
  }
}

# ROUTING
# The nets on the new buffers' pins are routed again from scratch: each is either the net that a buffer
# was put into or the one that it now drives.
set changed [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed [$net getName] 1
  }
}
global_connect
global_route -end_incremental
puts "routed_hold: [dict size $changed] nets routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
check_placement -verbose

::routed_hold_extract 5_2_route_hold_after
puts [format "routed_hold: worst hold after %.2f ps, worst setup %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
