# Rectangles inside and outside a rectilinear outline, in horizontal slabs, a slab merged into the one
# below while their spans agree.
proc outline_slabs { points xmin xmax } {
  set edges {}
  foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if { $x0 == $x1 } {
      lappend edges [list $x0 [expr { min($y0, $y1) }] [expr { max($y0, $y1) }]]
    }
  }
  set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set slabs {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x y0 y1
      if { $y0 <= $low && $y1 >= $high } {
        lappend crossings $x
      }
    }
    set crossings [lsort -integer $crossings]
    set gaps [concat $xmin $crossings $xmax]
    if { $slabs ne "" && [lindex $slabs end 2] eq $crossings } {
      lset slabs end 1 $high
    } else {
      lappend slabs [list $low $high $crossings $gaps]
    }
  }
  set inside {}
  set outside {}
  foreach slab $slabs {
    lassign $slab low high crossings gaps
    foreach { x0 x1 } $crossings {
      lappend inside [list $x0 $low $x1 $high]
    }
    foreach { x0 x1 } $gaps {
      if { $x1 > $x0 } {
        lappend outside [list $x0 $low $x1 $high]
      }
    }
  }
  return [list $inside $outside]
}

proc lef_number { dbu per_micron } {
  set digits [expr { int(ceil(log10($per_micron) - 1e-9)) }]
  set text [format "%.${digits}f" [expr { double($dbu) / $per_micron }]]
  if { [string first . $text] >= 0 } {
    set text [string trimright [string trimright $text 0] .]
  }
  return $text
}

# L OUTLINE IN THE ABSTRACT
# The abstract is written with one obstruction a layer over the whole bounding box, notch included. Each
# of those is replaced by the rectangles of the die outline, and the outline itself is added as an
# OVERLAP polygon. The pins stay as written.
proc abstract_outline { lef } {
  set block [ord::get_db_block]
  set per_micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set bounds [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lassign [outline_slabs $points [$die xMin] [$die xMax]] inside outside
  if { $outside eq "" } {
    utl::error FLW 650 "The die outline has no notch, so the abstract keeps its obstructions."
  }

  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel

  set kept {}
  set in_obs 0
  set seen_obs 0
  set replaced 0
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
      set seen_obs 1
    } elseif { $in_obs && [regexp {^(\s*)END\s*$} $line -> indent] } {
      lappend kept "$indent  LAYER OVERLAP ;"
      set polygon [join [lmap point $points { lmap value $point { lef_number $value $per_micron } }]]
      lappend kept "$indent   POLYGON  $polygon ;"
      set in_obs 0
    } elseif { $in_obs && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> indent \
                             x0 y0 x1 y1] } {
      set box [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $per_micron) } }]
      if { $box eq $bounds } {
        foreach rect $inside {
          lappend kept "${indent}RECT  [join [lmap value $rect { lef_number $value $per_micron }]] ;"
        }
        incr replaced
        continue
      }
      foreach rect $outside {
        lassign $rect x0 y0 x1 y1
        lassign $box bx0 by0 bx1 by1
        if { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 } {
          utl::error FLW 651 "An obstruction of $lef ([string trim $line]) reaches outside the die outline."
        }
      }
    } elseif { $in_obs && [regexp {^\s*(RECT|POLYGON|PATH)\M} $line] } {
      utl::error FLW 654 "Obstruction [string trim $line] of $lef is not a plain rectangle and cannot be checked against the notch."
    }
    lappend kept $line
  }
  if { !$seen_obs || $replaced == 0 } {
    utl::error FLW 652 "$lef has no obstruction over the whole bounding box ($bounds) to cut the notch from."
  }

  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  utl::info FLW 653 "Abstract outline: $replaced obstructions cut to [llength $inside] rectangles of the die outline, OVERLAP polygon added."
}
