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

# NOTCH OBSTRUCTION
# The floorplan covers the notch with one obstruction a layer, and the mesh pins, which end on the die
# edge, abut it, so the router marks a short and an end-of-line fault at each pin. On each pin layer a
# window is cut out of it in front of every pin instead, as wide as the pin plus the clearance on each
# side and as deep as the clearance. The rest of the edge stays covered, because sign-off holds every
# wire to the whole notch.
proc lef_layer_text { name } {
  set file [open $::env(TECH_LEF)]
  set text [read $file]
  close $file
  if { ![regexp "\\nLAYER $name\\s(.*?)\\nEND $name\\s" $text -> body] } {
    utl::error FLW 612 "Layer $name is not in $::env(TECH_LEF)."
  }
  return $body
}

# Largest of the spacing to a wide shape, the end-of-line spacings and the end-of-line keep-out ahead of a line end.
proc notch_clearance { layer width } {
  set clearance [$layer getSpacing $width]
  set body [lef_layer_text [$layer getName]]
  set values {}
  foreach { - space - end } [regexp -all -inline {SPACING ([0-9.]+) ENDOFLINE [0-9.]+ WITHIN [0-9.]+(\s+ENDTOEND ([0-9.]+))?} $body] {
    lappend values $space $end
  }
  foreach { - ahead } [regexp -all -inline {EOLKEEPOUT [0-9.]+ EXTENSION [0-9.]+ [0-9.]+ ([0-9.]+)} $body] {
    lappend values $ahead
  }
  foreach value $values {
    if { [string is double -strict $value] } {
      set clearance [expr { max($clearance, [ord::microns_to_dbu $value]) }]
    }
  }
  return $clearance
}

# Rectangle given across and along an edge of the notch.
proc edge_rect { side across0 across1 along0 along1 } {
  if { $side eq "left" } {
    return [list $across0 $along0 $across1 $along1]
  }
  return [list $along0 $across0 $along1 $across1]
}

proc cut_notch_windows { layers side notch_x notch_y } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch [list [ord::microns_to_dbu $notch_x] [$die yMin] [$die xMax] [ord::microns_to_dbu $notch_y]]
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  if { $side eq "left" } {
    set edge $notch_x0
    set outward 1
    set along_range [list $notch_y0 $notch_y1]
  } else {
    set edge $notch_y1
    set outward -1
    set along_range [list $notch_x0 $notch_x1]
  }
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
    set clearance [notch_clearance $layer [expr { min($notch_x1 - $notch_x0, $notch_y1 - $notch_y0) }]]
    set in_notch [lsort -integer [list $edge [expr { $edge + $outward * $clearance }]]]
    set in_die [lsort -integer [list $edge [expr { $edge - $outward * $clearance }]]]

    # Pins on the edge
    set centres {}
    set windows {}
    foreach port [$block getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if { [$box getTechLayer] ne $layer } {
            continue
          }
          if { $side eq "left" && [$box xMax] == $edge && [$box yMin] < $notch_y1 } {
            set low [$box yMin]
            set high [$box yMax]
          } elseif { $side eq "top" && [$box yMin] == $edge && [$box xMax] > $notch_x0 } {
            set low [$box xMin]
            set high [$box xMax]
          } else {
            continue
          }
          lappend centres [expr { ($low + $high) / 2 }]
          lappend windows [list [expr { $low - $clearance }] [expr { $high + $clearance }]]
        }
      }
    }
    if { $windows eq "" } {
      utl::error FLW 619 "No pin on $name ends on the $side inner edge of the notch."
    }
    set merged {}
    foreach window [lsort -integer -index 0 $windows] {
      lassign $window low high
      if { $merged ne "" && $low <= [lindex $merged end 1] } {
        lset merged end 1 [expr { max($high, [lindex $merged end 1]) }]
      } else {
        lappend merged [list $low $high]
      }
    }

    # Notch around the windows
    odb::dbObstruction_destroy $found
    if { $side eq "left" } {
      set rects [list [list [lindex $in_notch 1] $notch_y0 $notch_x1 $notch_y1]]
    } else {
      set rects [list [list $notch_x0 $notch_y0 $notch_x1 [lindex $in_notch 0]]]
    }
    set start [lindex $along_range 0]
    foreach window $merged {
      lassign $window low high
      if { $low > $start } {
        lappend rects [edge_rect $side {*}$in_notch $start $low]
      }
      set start $high
    }
    if { $start < [lindex $along_range 1] } {
      lappend rects [edge_rect $side {*}$in_notch $start [lindex $along_range 1]]
    }

    # Tracks beside the pins
    # The strips of the notch between the windows are narrower than a wide shape, and a track beside a pin
    # runs into a window, so the router would let a wire end closer to the edge than sign-off, which sees
    # the whole notch. Every other track among the pins is therefore closed for the clearance inside the
    # die, by a strip 1 nm narrower than a wire on each side. Each strip stays narrow and apart from the
    # others, and the pin keeps only the minimum spacing to it.
    set grid [$block findTrackGrid $layer]
    if { $side eq "left" } {
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      lassign [$grid getGridPatternX 0] origin count step
    }
    set half [expr { [$layer getWidth] / 2 - 1 }]
    set first [lindex $merged 0 0]
    set last [lindex $merged end 1]
    set closed 0
    for { set index [expr { max(0, ($first - $origin) / $step) }] } { $index < $count } { incr index } {
      set track [expr { $origin + $index * $step }]
      if { $track > $last } {
        break
      }
      if { $track >= $first && $track ni $centres } {
        lappend rects [edge_rect $side {*}$in_die [expr { $track - $half }] [expr { $track + $half }]]
        incr closed
      }
    }

    foreach rect $rects {
      odb::dbObstruction_create $block $layer {*}$rect
    }
    utl::info FLW 614 "Notch obstruction on $name: [llength $merged] windows and $closed closed tracks, [ord::dbu_to_microns $clearance] um from the $side inner edge."
  }
}

cut_notch_windows {M4 M6} left $notch_x $notch_y
cut_notch_windows {M5 M7} top $notch_x $notch_y

# CHECK
foreach port [[ord::get_db_block] getBTerms] {
  if { [$port getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 611 "Port [$port getName] has no place on the outline."
  }
}
