# NOTCH
# The inner corner is the one vertex of the outline that lies strictly between the die's bottom and top.
proc notch_box { block } {
  set die [$block getDieArea]
  set corner {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if { $y > [$die yMin] && $y < [$die yMax] && $x < [$die xMax] } {
      set corner [list $x $y]
    }
  }
  if { $corner eq "" } {
    utl::error FLW 615 "The die has no notch to check."
  }
  lassign $corner x y
  return [list $x [$die yMin] [$die xMax] $y]
}

# A shape that only touches the notch's edge is outside it.
proc in_notch { notch x0 y0 x1 y1 } {
  lassign $notch nx0 ny0 nx1 ny1
  return [expr { $x0 < $nx1 && $x1 > $nx0 && $y0 < $ny1 && $y1 > $ny0 }]
}

proc report_in_notch { count what x0 y0 x1 y1 } {
  if { $count < 10 } {
    set box [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]
    utl::warn FLW 616 "$what lies inside the notch at ($box)."
  }
}

# SHAPES OF THE TOP
set block [ord::get_db_block]
set notch [notch_box $block]
set count 0

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [in_notch $notch {*}$corners] } {
    report_in_notch $count "Cell [$inst getName]" {*}$corners
    incr count
  }
}

foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [in_notch $notch {*}$corners] } {
        report_in_notch $count "Pin of [$port getName]" {*}$corners
        incr count
      }
    }
  }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $iterator begin $wire
    while { [$iterator next $shape] } {
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if { [in_notch $notch {*}$corners] } {
        report_in_notch $count "Wire of [$net getName]" {*}$corners
        incr count
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [in_notch $notch {*}$corners] } {
        report_in_notch $count "Power wire of [$net getName]" {*}$corners
        incr count
      }
    }
  }
}

if { $count > 0 } {
  utl::error FLW 617 "The notch, which belongs to the mesh stop, holds shapes of the top ($count)."
}
utl::info FLW 618 "No cell, pin, wire or via of the top lies inside the notch."
