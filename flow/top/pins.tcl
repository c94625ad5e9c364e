# Ports in the order given, bus bits ascending.
proc ports_of { patterns } {
  set names {}
  foreach pattern $patterns {
    set bits [lmap port [get_ports $pattern] { get_name $port }]
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Nearest track of a layer in its preferred direction.
proc on_track { layer value } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { [[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" } {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  }
  set dbu [ord::microns_to_dbu $value]
  return [ord::dbu_to_microns [expr { $origin + $pitch * round(double($dbu - $origin) / $pitch) }]]
}

# Pins along one edge: every step a pin, the layers taken in turn, each pin on its own layer's track.
# A pin reaches 0.2 um into the die from the edge at fixed, towards inside.
proc place_row { names edge fixed inside start step layers } {
  set depth 0.2
  set centre [expr { $fixed + $inside * $depth / 2 }]
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set along [on_track $layer $position]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    if { $edge eq "vertical" } {
      place_pin -pin_name $name -layer $layer -location [list $centre $along] -pin_size [list $depth $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $centre] -pin_size [list $width $depth]
    }
    set position [expr { $position + $step }]
    incr index
  }
}

# OUTLINE
# The die is an L: its notch at the lower right belongs to the mesh stop.
set die [[ord::get_db_block] getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set notch_x [ord::dbu_to_microns [$die xMax]]
set notch_y 0
foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
  lassign $point x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if { $y > 0 && $y < $die_top && $x < $notch_x } {
    set notch_x $x
    set notch_y $y
  }
}

# MESH PORTS, NOTCH LEFT INNER EDGE
# Requests, acknowledgments, their credits and the ready pair, from the inner corner down.
set mesh_in [ports_of {mesh_ready dir_ready req0_valid req0_data[*] req0_credit req1_valid req1_data[*] req1_credit ack_valid ack_data[*] ack_credit}]
place_row $mesh_in vertical $notch_x -1 [expr { $notch_y - 0.5 }] -0.096 {M4 M6}

# MESH PORTS, NOTCH TOP INNER EDGE
# Multicast and completion ports, clustered from the inner corner to the right.
set mesh_out [ports_of {mc0_credit mc0_valid mc0_data[*] mc1_credit mc1_valid mc1_data[*] cpl_credit cpl_valid cpl_data[*]}]
place_row $mesh_out horizontal $notch_y 1 [expr { $notch_x + 0.5 }] 0.096 {M5 M7}

# TOP EDGE, OVER THE SPINE
# The columns stand at equal margins, so the spine is centred on the die. Clocks and resets sit at its
# centre, with the AHB-Lite slave to their left and scan to their right.
set centre [expr { ([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2 }]
place_row [ports_of {fab_rst_n fab_clk core_clk core_rst_n}] horizontal $die_top -1 [expr { $centre - 0.384 }] 0.256 {M7}
set ahb [ports_of {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_haddr[*] ahb_hwdata[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
place_row $ahb horizontal $die_top -1 [expr { $centre - 2.0 }] -0.192 {M5 M7}

place_row [concat scan_en [ports_of {scan_in[*] scan_out[*]}]] horizontal $die_top -1 [expr { $centre + 2.0 }] 0.192 {M5 M7}

# CHECK
foreach port [[ord::get_db_block] getBTerms] {
  if { [$port getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 611 "Port [$port getName] has no place on the outline."
  }
}
