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
set mesh_in_layers {M4 M6}
place_row $mesh_in vertical $notch_x -1 [expr { $notch_y - 0.5 }] -0.096 $mesh_in_layers

# MESH PORTS, NOTCH TOP INNER EDGE
# Multicast and completion ports, clustered from the inner corner to the right.
set mesh_out [ports_of {mc0_credit mc0_valid mc0_data[*] mc1_credit mc1_valid mc1_data[*] cpl_credit cpl_valid cpl_data[*]}]
set mesh_out_layers {M5 M7}
place_row $mesh_out horizontal $notch_y 1 [expr { $notch_x + 0.5 }] 0.096 $mesh_out_layers

# TOP EDGE, OVER THE SPINE
# The columns stand at equal margins, so the spine is centred on the die. Clocks and resets sit at its
# centre, with the AHB-Lite slave to their left and scan to their right.
set centre [expr { ([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2 }]
place_row [ports_of {fab_rst_n fab_clk core_clk core_rst_n}] horizontal $die_top -1 [expr { $centre - 0.384 }] 0.256 {M7}
set ahb [ports_of {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_haddr[*] ahb_hwdata[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
place_row $ahb horizontal $die_top -1 [expr { $centre - 2.0 }] -0.192 {M5 M7}

place_row [concat scan_en [ports_of {scan_in[*] scan_out[*]}]] horizontal $die_top -1 [expr { $centre + 2.0 }] 0.192 {M5 M7}

# NOTCH OBSTRUCTION
# The floorplan puts an obstruction over the notch on every layer, up to the die edge where the mesh pins
# end, and the router then marks a short and an end-of-line fault at each pin. On the pins' own layers its
# inner edge is moved back by the largest spacing that the layer asks of a wide shape or a line end, and the
# other layers stay covered to the edge. A wire could still stray into that gap, so the final report checks
# that nothing of the top lies inside the notch.
proc lef_layer_text { name } {
  set file [open $::env(TECH_LEF)]
  set text [read $file]
  close $file
  if { ![regexp "\\nLAYER $name\\s(.*?)\\nEND $name\\s" $text -> body] } {
    utl::error FLW 612 "Layer $name is not in $::env(TECH_LEF)."
  }
  return $body
}

proc notch_clearance { layer width } {
  set clearance [$layer getSpacing $width]
  set body [lef_layer_text [$layer getName]]
  set values [regexp -all -inline {SPACING ([0-9.]+) ENDOFLINE [0-9.]+ WITHIN [0-9.]+(?: ENDTOEND ([0-9.]+))?} $body]
  lappend values {*}[regexp -all -inline {EOLKEEPOUT ([0-9.]+)} $body]
  foreach value $values {
    if { [string is double -strict $value] } {
      set clearance [expr { max($clearance, [ord::microns_to_dbu $value]) }]
    }
  }
  return $clearance
}

proc pull_back_notch { layers side notch_x notch_y } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch [list [ord::microns_to_dbu $notch_x] [$die yMin] [$die xMax] [ord::microns_to_dbu $notch_y]]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set found {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box getTechLayer] eq $layer && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch } {
        set found $obstruction
      }
    }
    if { $found eq "" } {
      utl::error FLW 613 "No obstruction covers the notch on $name."
    }
    lassign $notch x0 y0 x1 y1
    set clearance [notch_clearance $layer [expr { min($x1 - $x0, $y1 - $y0) }]]
    if { $side eq "left" } {
      set x0 [expr { $x0 + $clearance }]
    } else {
      set y1 [expr { $y1 - $clearance }]
    }
    odb::dbObstruction_destroy $found
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    utl::info FLW 614 "Notch obstruction on $name kept [ord::dbu_to_microns $clearance] um off the $side inner edge."
  }
}

pull_back_notch $mesh_in_layers left $notch_x $notch_y
pull_back_notch $mesh_out_layers top $notch_x $notch_y

# CHECK
foreach port [[ord::get_db_block] getBTerms] {
  if { [$port getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 611 "Port [$port getName] has no place on the outline."
  }
}
