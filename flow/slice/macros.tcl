# SRAM COLUMNS
# The SRAMs stand in four columns of two at the outer (left) edge, the tag
# SRAMs in the outer pair of columns and the sharer SRAMs in the inner pair.
# The pins of each pair face the channel between its two columns, and both
# macros of a column turn their control pins towards the middle row, where
# the address bus crosses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {[regexp {u_tag\D*(\d+)} $name -> way]} {
    dict set srams tag $way $inst
  } elseif {[regexp {u_sharer\D*(\d+)} $name -> way]} {
    dict set srams sharer $way $inst
  } else {
    error "macros.tcl: SRAM $name is neither a tag nor a sharer array"
  }
}
foreach kind {tag sharer} {
  if {![dict exists $srams $kind] || [lsort -integer [dict keys [dict get $srams $kind]]] ne {0 1 2 3}} {
    error "macros.tcl: expected $kind SRAMs of ways 0 to 3"
  }
}

set width [expr {[[[dict get $srams tag 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[dict get $srams tag 0] getMaster] getHeight] / double($dbu)}]

# GRID
# The pins are 0.024 um squares on M4 at the macro's left edge, 0.06 um above
# its origin. Each macro is placed so that every pin centre lies on an M4
# track (y) and on an M5 track (x) in its orientation.
namespace eval ::slice_macros {
  proc on_pitch {value offset pitch} {
    return [expr {$offset + ceil(($value - $offset) / $pitch - 1e-6) * $pitch}]
  }

  proc sram_origin {x y orientation} {
    variable width
    variable height
    set pin_x [expr {$orientation in {MY R180} ? $width - 0.012 : 0.012}]
    set pin_y [expr {$orientation in {MX R180} ? $height - 0.06 : 0.06}]
    set x [expr {[on_pitch [expr {$x + $pin_x}] 0.012 0.048] - $pin_x}]
    set y [expr {[on_pitch [expr {$y + $pin_y}] 0.012 0.048] - $pin_y}]
    return [list [format %.3f $x] [format %.3f $y]]
  }

  # Bottom macros stand on the core edge and top macros hang from it, pushed
  # down to the next track below the edge.
  proc place_sram {inst column_x row orientation} {
    variable height
    variable core_bottom
    variable core_top
    variable halo
    if {$row eq "bottom"} {
      lassign [sram_origin $column_x $core_bottom $orientation] x y
    } else {
      lassign [sram_origin $column_x [expr {$core_top - $height - 0.048}] $orientation] x y
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {-$halo}] [expr {-$halo}] $halo $halo
  }
}

set ::slice_macros::width $width
set ::slice_macros::height $height
set ::slice_macros::core_bottom $core_bottom
set ::slice_macros::core_top $core_top
set ::slice_macros::halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# COLUMNS
set tag_channel $::env(SLICE_TAG_CHANNEL)
set sharer_channel $::env(SLICE_SHARER_CHANNEL)
set back_gap [expr {2 * [lindex $::env(MACRO_PLACE_HALO) 0]}]

set column_0 $core_left
set column_1 [expr {$column_0 + $width + $tag_channel}]
set column_2 [expr {$column_1 + $width + $back_gap}]
set column_3 [expr {$column_2 + $width + $sharer_channel}]

::slice_macros::place_sram [dict get $srams tag 0] $column_0 bottom MY
::slice_macros::place_sram [dict get $srams tag 1] $column_0 top R180
::slice_macros::place_sram [dict get $srams tag 2] $column_1 bottom R0
::slice_macros::place_sram [dict get $srams tag 3] $column_1 top MX
::slice_macros::place_sram [dict get $srams sharer 0] $column_2 bottom MY
::slice_macros::place_sram [dict get $srams sharer 1] $column_2 top R180
::slice_macros::place_sram [dict get $srams sharer 2] $column_3 bottom R0
::slice_macros::place_sram [dict get $srams sharer 3] $column_3 top MX

# REPORT
foreach kind {tag sharer} {
  foreach way {0 1 2 3} {
    set inst [dict get $srams $kind $way]
    lassign [$inst getLocation] x y
    puts [format "macros.tcl: %-28s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
