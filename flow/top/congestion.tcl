source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
source $::env(FASTROUTE_TCL)

set reports $::env(REPORT_DIR)
file mkdir $reports

# GLOBAL ROUTE
# The route is kept even where it overflows, so that the map shows where.
pin_access
global_route -allow_congestion -congestion_report_file $reports/congestion_markers.rpt

# MAP
# Gcells are summed in squares of four by four. Each square gets its kind (partition, outside the die or
# top), and the tracks offered, used and overflowing on the horizontal layers, on the vertical ones and on
# M7 alone, which is all that the top has over a partition.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
set span 4

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getBBox]
  }
}
set die_top [[$block getDieArea] yMax]
set notch_x [[$block getDieArea] xMax]
set notch_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $y > 0 && $y < $die_top && $x < $notch_x } {
    set notch_x $x
    set notch_y $y
  }
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7 } {
    lappend layers $layer
  }
}

set out [open $reports/congestion_map.csv w]
puts $out "x0,y0,x1,y1,kind,h_capacity,h_usage,h_overflow,v_capacity,v_usage,v_overflow,m7_capacity,m7_usage"
for { set i 0 } { $i < [llength $xs] - 1 } { incr i $span } {
  set i1 [expr { min($i + $span, [llength $xs] - 1) }]
  for { set j 0 } { $j < [llength $ys] - 1 } { incr j $span } {
    set j1 [expr { min($j + $span, [llength $ys] - 1) }]
    set x0 [lindex $xs $i]
    set y0 [lindex $ys $j]
    set x1 [lindex $xs $i1]
    set y1 [lindex $ys $j1]
    set cx [expr { ($x0 + $x1) / 2 }]
    set cy [expr { ($y0 + $y1) / 2 }]
    set kind top
    if { $cx > $notch_x && $cy < $notch_y } {
      set kind outside
    }
    foreach box $partitions {
      if { $cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax] } {
        set kind partition
      }
    }
    array set sum {HORIZONTAL,capacity 0 HORIZONTAL,usage 0 HORIZONTAL,overflow 0
                   VERTICAL,capacity 0 VERTICAL,usage 0 VERTICAL,overflow 0 M7,capacity 0 M7,usage 0}
    foreach layer $layers {
      set direction [$layer getDirection]
      for { set a $i } { $a < $i1 } { incr a } {
        for { set b $j } { $b < $j1 } { incr b } {
          set capacity [$grid getCapacity $layer $a $b]
          set usage [$grid getUsage $layer $a $b]
          set sum($direction,capacity) [expr { $sum($direction,capacity) + $capacity }]
          set sum($direction,usage) [expr { $sum($direction,usage) + $usage }]
          set sum($direction,overflow) [expr { $sum($direction,overflow) + max(0, $usage - $capacity) }]
          if { [$layer getName] eq "M7" } {
            set sum(M7,capacity) [expr { $sum(M7,capacity) + $capacity }]
            set sum(M7,usage) [expr { $sum(M7,usage) + $usage }]
          }
        }
      }
    }
    puts $out [join [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] \
      [ord::dbu_to_microns $y1] $kind $sum(HORIZONTAL,capacity) $sum(HORIZONTAL,usage) $sum(HORIZONTAL,overflow) \
      $sum(VERTICAL,capacity) $sum(VERTICAL,usage) $sum(VERTICAL,overflow) $sum(M7,capacity) $sum(M7,usage)] ,]
  }
}
close $out
