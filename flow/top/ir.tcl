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
# of its own net. They are written as the analysis's sources and as the feed points for sign-off.
proc bumps { net_name origin } {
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
  set points {}
  for { set x $origin } { [ord::microns_to_dbu $x] < [$die xMax] } { set x [expr { $x + 40 }] } {
    for { set y $origin } { [ord::microns_to_dbu $y] < [$die yMax] } { set y [expr { $y + 40 }] } {
      set px [ord::microns_to_dbu $x]
      set py [ord::microns_to_dbu $y]
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if { $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 } {
          lappend points [list $x $y]
          break
        }
      }
    }
  }
  return $points
}

set toml [open $reports/power_sources.toml w]
foreach {net origin volts} {VDD 4 0.63 VSS 24 0.0} {
  set points [bumps $net $origin]
  set source [open $reports/bumps_$net.src w]
  foreach point $points {
    puts $source "[lindex $point 0], [lindex $point 1], 1, $volts"
  }
  close $source
  puts $toml "sources.$net = \[[join [lmap point $points { format {["M9", %.1f, %.1f]} {*}$point }] {, }]\]"
  utl::info FLW 620 "$net: [llength $points] bumps."

  # DROP
  analyze_power_grid -net $net -corner slow -vsrc $reports/bumps_$net.src \
    -voltage_file $reports/ir_$net.csv -error_file $reports/ir_$net.err
}
close $toml
