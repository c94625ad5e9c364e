set foot_height 55.104 ;# the notch and the strip of top logic above it
set channel 5.184      ;# between bands
set grid 0.192         ;# common pitch of M4 and M6 across, M5 and M7 along

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]

# The right column stands on the notch's left edge, the left column at the same margin from the die edge.
set notch_x $die_width
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if { $y > 0 && $y < $die_top && $x < $notch_x } {
    set notch_x $x
  }
}

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tsd_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 8 } {
  utl::error FLW 601 "Expected 8 instances of tsd_slice, found [llength $slices]."
}

set master [[lindex $slices 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin [expr { $die_width - $notch_x - $width }]
set pitch [expr { $height + $channel }]

foreach value [list $width $height $margin $foot_height $channel $notch_x] {
  if { abs($value / $grid - round($value / $grid)) > 1e-6 } {
    utl::error FLW 602 "$value um is off the $grid um grid of the partition pins and tracks."
  }
}
if { $foot_height + 4 * $height + 3 * $channel > $die_top } {
  utl::error FLW 603 "Four bands over a foot of $foot_height um do not fit under the die top at $die_top um."
}

# PLACEMENT
# Four bands of mirrored pairs along the spine. Slice 2k is the left copy of band k in R0, slice 2k+1 the
# right copy in MY, and band 0 is the top one, farthest from the notch.
foreach inst $slices {
  if { ![regexp {u_slice([0-7])$} [$inst getName] -> index] } {
    utl::error FLW 604 "Cannot tell the slice number of [$inst getName]."
  }
  set band [expr { $index / 2 }]
  set y [expr { $foot_height + (3 - $band) * $pitch }]
  if { $index % 2 == 0 } {
    place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $notch_x $y] -orientation MY
  }
}

# MESH LANES
# On the compact outline the mesh wires run down the spine's right edge from the hub to the notch, beside
# the hub's own cells. A strip TOP_MESH_LANE_WIDTH um wide along that edge, from the foot up to the
# middle of the die, is kept free of cells, so the wires get vertical tracks that no local net takes.
if { [info exists ::env(TOP_MESH_LANE_WIDTH)] && $::env(TOP_MESH_LANE_WIDTH) > 0 } {
  set lane_width $::env(TOP_MESH_LANE_WIDTH)
  if { abs($lane_width / $grid - round($lane_width / $grid)) > 1e-6 } {
    utl::error FLW 609 "The mesh lane of $lane_width um is off the $grid um grid."
  }
  set lane [list [expr { $notch_x - $lane_width }] $foot_height $notch_x [expr { $die_top / 2 }]]
  # The taps already stand in these rows, so the blockage is a soft one: the placers keep out of it,
  # and the fixed taps may stay.
  set blockage [odb::dbBlockage_create $block {*}[lmap value $lane { ord::microns_to_dbu $value }]]
  $blockage setSoft
  utl::info FLW 610 [format "Mesh lane: no cells from (%.3f, %.3f) to (%.3f, %.3f) um." {*}$lane]
}
