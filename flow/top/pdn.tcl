# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and the M5 and M6 straps feed the top's own cells. M7 straps, 10.368 um apart, carry the M6 straps
# of the top and of the partitions up to the M8 and M9 mesh. Their via stacks stand only on these straps,
# so the M7 lanes between them stay free for signals, in the spine and over the partitions.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# The drop analysis of sign-off feeds a partition at the middle of each of its M6 supply pins, which lies
# on the partition's centre line, so an M7 pair stands over each column's centre line, and those points
# sit next to a via rather than 5 um of M6 away from one. Two anchors are kept, and TOP_PDN_M7_ANCHOR
# chooses (flow/top/config.mk):
# - core, release 1.0's and 1.1's outline: the regular pairs count from the core's left edge, and one
#   more pair stands over each column's centre line. That database is kept as released.
# - columns, the compact outline: the regular pairs count from the column centre lines themselves, the
#   left column's lattice up to the middle of the spine and the right column's from there, so that the
#   centre-line pairs belong to the lattice and no spine width can put a pair of one supply on a pair
#   of the other (review finding C3). Where the lattices meet, the pairs keep at least half a pitch
#   between them.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "tsd_slice" } {
    set box [$inst getBBox]
    lappend columns [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
}
set columns [lsort -real -unique $columns]
if { [llength $columns] != 2 } {
  utl::error FLW 605 "Expected two columns of partitions, found centre lines at $columns."
}
set m7_pitch 10.368
set m7_pair [expr { 2 * 0.544 + 0.096 }]
if { $::env(TOP_PDN_M7_ANCHOR) eq "core" } {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 6.376 -snap_to_grid \
    -extend_to_boundary
  set pair_pitch [expr { [lindex $columns 1] - [lindex $columns 0] }]
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $pair_pitch -number_of_straps 2 \
    -offset [expr { [lindex $columns 0] - 0.32 - $core_x }] -snap_to_grid -extend_to_boundary
} elseif { $::env(TOP_PDN_M7_ANCHOR) eq "columns" } {
  lassign $columns left right
  set middle [expr { ($left + $right) / 2 }]
  # Left lattice: from the first pair inside the core up to the last that starts left of the middle.
  set first [expr { $left - 0.32 - floor(($left - 0.32 - $core_x - 1.0) / $m7_pitch) * $m7_pitch }]
  set count_left [expr { int(floor(($middle - $first) / $m7_pitch)) + 1 }]
  set last_left [expr { $first + ($count_left - 1) * $m7_pitch }]
  # Right lattice: from the first pair half a pitch or more beyond the left lattice's last.
  set start [expr { $right - 0.32 - floor(($right - 0.32 - $last_left - $m7_pitch / 2) / $m7_pitch) * $m7_pitch }]
  set count_right [expr { int(floor(($core_right - 1.0 - $m7_pair - $start) / $m7_pitch)) + 1 }]
  foreach { name value } [list first $first last_left $last_left start $start] {
    set steps [expr { ($value - ($name eq "start" ? $right : $left) + 0.32) / $m7_pitch }]
    if { abs($steps - round($steps)) > 1e-6 } {
      utl::error FLW 607 "M7 pair at $value um is off its column's lattice."
    }
  }
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -number_of_straps $count_left \
    -offset [expr { $first - $core_x }] -snap_to_grid -extend_to_boundary
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -number_of_straps $count_right \
    -offset [expr { $start - $core_x }] -snap_to_grid -extend_to_boundary
  utl::info FLW 608 [format "M7 pairs: %d from %.3f um on the left column's lattice, %d from %.3f um on the right's, %.3f um apart where they meet." \
    $count_left $first $count_right $start [expr { $start - $last_left }]]
} else {
  utl::error FLW 606 "TOP_PDN_M7_ANCHOR is $::env(TOP_PDN_M7_ANCHOR), not core or columns."
}

# MESH
# Straps of TOP_PDN_MESH_WIDTH with their centres 4 um apart, VDD and VSS in turn, on both layers. The
# bumps of each supply stand 40 um apart on its own straps; the derivation is in the power document.
set mesh_width $::env(TOP_PDN_MESH_WIDTH)
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch 8.0 -offset 2.92 -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch 8.0 -offset 2.92 -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts of the generated vias stand 34 nm apart, and the kit's deck asks for 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The generated V8 arrays are too dense for the GDS check of wide wires; 0.114 um between cuts passes.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its supply to M6 pins, which join the M7 straps of the top grid over it.
define_pdn_grid -name partition -macro -cells tsd_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
