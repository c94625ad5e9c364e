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
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.368 -offset 6.376 -snap_to_grid -extend_to_boundary

# The drop analysis of sign-off feeds a partition at the middle of each of its M6 supply pins, which lies
# on the partition's centre line and, in every column, between two of these straps. One more M7 pair
# stands over each column's centre line, so that those points sit next to a via rather than 5 um of M6
# away from one.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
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
set pair_pitch [expr { [lindex $columns 1] - [lindex $columns 0] }]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $pair_pitch -number_of_straps 2 \
  -offset [expr { [lindex $columns 0] - 0.32 - $core_x }] -snap_to_grid -extend_to_boundary

# MESH
# Straps of 1.6 um with their centres 4 um apart, VDD and VSS in turn, on both layers. The bumps of each
# supply stand 40 um apart on its own straps; the derivation is in the power document.
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 8.0 -offset 2.92 -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 8.0 -offset 2.92 -starts_with POWER -extend_to_boundary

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
