# BUFFER CELL
# The timing model gives each mesh input the budgets' driver at its pin, so that cell stands there on
# the compact outline before the first repair, whatever length the wire to the loads routes to. The
# flow sources this hook inside a procedure: what the procedures below share is global.
set ::block [ord::get_db_block]
set db [ord::get_db]
set buffer_cell $::env(TOP_MESH_INPUT_BUFFER)
set master [$db findMaster $buffer_cell]
if { $master eq "NULL" } {
  utl::error FLW 720 "Mesh input buffer $buffer_cell is not in the libraries."
}
set ::width [$master getWidth]
set ::dbu [$::block getDbUnitsPerMicron]
set ::reach [expr { round(6.0 * $::dbu) }]

proc um { value } { return [format %.3f [expr { $value / double($::dbu) }]] }

# PORTS
# Mesh inputs, as ECO 1 names them: requests, acknowledgments, credits and the mesh's ready. An input
# without a load (the reserved request bits) is not timed and gets none.
set mesh_pattern {^(req[01]_valid|req[01]_data\[[0-9]+\]|ack_valid|ack_data\[[0-9]+\]|mc[01]_credit|cpl_credit|mesh_ready)$}
set ports {}
set unloaded 0
foreach bterm [$::block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || ![regexp $mesh_pattern $name] } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] == 0 } {
    incr unloaded
    continue
  }
  set box [$bterm getBBox]
  lappend ports [list $name [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [llength $ports] == 0 } {
  utl::error FLW 721 "No mesh input port with a load found."
}

# SITES
# Fixed cells already in the rows (taps) and the buffers placed here are the only obstacles: the rest
# is still globally placed, and legalization moves it around the fixed buffers.
set ::obstacles {}
foreach inst [$::block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc slot_free { x0 y0 x1 y1 } {
  foreach box $::obstacles {
    lassign $box a b c d
    if { $a < $x1 && $c > $x0 && $b < $y1 && $d > $y0 } {
      return 0
    }
  }
  return 1
}

# The free slot nearest the pin, within the reach in both directions, over all rows.
proc find_slot { pin_x pin_y } {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if { [$box yMax] < $pin_y - $::reach || [$box yMin] > $pin_y + $::reach } {
      continue
    }
    if { [$box xMax] < $pin_x - $::reach || [$box xMin] > $pin_x + $::reach } {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set low [expr { max([$box xMin], $pin_x - $::reach) }]
    set high [expr { min([$box xMax] - $::width, $pin_x + $::reach) }]
    set x [expr { $origin + int(ceil(double($low - $origin) / $site)) * $site }]
    set dy [expr { abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y) }]
    for { } { $x <= $high } { incr x $site } {
      set cost [expr { abs($x + $::width / 2.0 - $pin_x) + $dy }]
      if { $best ne "" && $cost >= [lindex $best 0] } {
        continue
      }
      if { [slot_free $x [$box yMin] [expr { $x + $::width }] [$box yMax]] } {
        set best [list $cost $row $x]
      }
    }
  }
  return $best
}

# BUFFERS
set report [open $::env(RESULTS_DIR)/mesh_input_buffers.txt w]
puts $report "# Written by flow/top/mesh_input_buffers.tcl: port buffer x_um y_um distance_um"
set swapped 0
set inserted 0
set farthest 0
foreach port [lsort -real -index 2 [lsort -real -index 1 $ports]] {
  lassign $port name pin_x pin_y
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  set inst ""
  if { [llength $loads] == 1 } {
    set load [lindex $loads 0]
    set candidate [$load getInst]
    if { [[$candidate getMaster] getName] eq $buffer_cell || [string match BUF* [[$candidate getMaster] getName]] } {
      set inst $candidate
    }
  }
  if { $inst eq "" } {
    set pins [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name mesh_in -net_name mesh_in]
    set inst [$::block findInst [get_full_name $buffer]]
    incr inserted
  } elseif { [[$inst getMaster] getName] ne $buffer_cell } {
    $inst swapMaster $master
    incr swapped
  }
  set slot [find_slot $pin_x $pin_y]
  if { $slot eq "" } {
    utl::error FLW 722 "No free sites within [um $::reach] um of the pin of $name."
  }
  lassign $slot cost row x
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  lappend ::obstacles [list $x $y [expr { $x + $::width }] [[$row getBBox] yMax]]
  set farthest [expr { max($farthest, $cost) }]
  puts $report "$name [$inst getName] [um $x] [um $y] [um $cost]"
}
close $report
utl::info FLW 723 "Mesh inputs: [llength $ports] buffered with $buffer_cell ($swapped port buffers resized, $inserted inserted), $unloaded without a load; farthest [um $farthest] um from its pin."
