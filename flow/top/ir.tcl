source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

set reports $::env(REPORT_DIR)
file mkdir $reports

# LOAD
# Each partition draws its eight SRAMs at 3 mW and an estimate of its logic, spread over its M6 pins. The
# top's cells take their power from the timer's default activity.
set partition_power 0.0336
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "tsd_slice" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_power -corner slow
  }
}

# The kit's LEF leaves M8 and M9 without resistance: 0.4 ohm per square at their 0.04 um width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# BUMPS
# Each supply's bumps stand 40 um apart, VDD from (4, 4) um and VSS from (24, 24) um, each on an M9 strap
# of its own net. A bump's pad of 16 um covers its own strap and half of the two straps of its net at
# the pad's edges, so it feeds the grid at points 3 um apart along those three straps, over the pad's
# middle 12 um. They are written as the analysis's sources and as the feed points for sign-off.
set pad_reach 8
set pad_points {-6 -3 0 3 6}
proc on_strap { straps x y } {
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if { $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 } {
      return 1
    }
  }
  return 0
}

proc feed_points { net_name origin reach offsets } {
  set block [ord::get_db_block]
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set die [$block getDieArea]
  set bumps 0
  set points {}
  for { set x $origin } { [ord::microns_to_dbu $x] < [$die xMax] } { set x [expr { $x + 40 }] } {
    for { set y $origin } { [ord::microns_to_dbu $y] < [$die yMax] } { set y [expr { $y + 40 }] } {
      if { ![on_strap $straps $x $y] } {
        continue
      }
      incr bumps
      foreach dx [list -$reach 0 $reach] {
        foreach dy $offsets {
          if { [on_strap $straps [expr { $x + $dx }] [expr { $y + $dy }]] } {
            lappend points [list [expr { $x + $dx }] [expr { $y + $dy }]]
          }
        }
      }
    }
  }
  return [list $bumps $points]
}

set toml [open $reports/power_sources.toml w]
foreach {net origin volts} {VDD 4 0.63 VSS 24 0.0} {
  lassign [feed_points $net $origin $pad_reach $pad_points] bumps points
  set source [open $reports/bumps_$net.src w]
  foreach point $points {
    puts $source "[lindex $point 0], [lindex $point 1], 1, $volts"
  }
  close $source
  puts $toml "sources.$net = \[[join [lmap point $points { format {["M9", %.1f, %.1f]} {*}$point }] {, }]\]"
  utl::info FLW 620 "$net: $bumps bumps, [llength $points] feed points."

  # DROP
  analyze_power_grid -net $net -corner slow -vsrc $reports/bumps_$net.src \
    -voltage_file $reports/ir_$net.csv -error_file $reports/ir_$net.err
}
close $toml
