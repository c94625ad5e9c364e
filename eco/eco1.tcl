# ECO 1: a buffer at the pin of each long mesh input of tsd_top.
#
# Start: the routed, filled release database (6_0_start.odb, a copy of the
# release's 6_final.odb). End: 6_1_fill.odb of the ECO variant, from which the
# flow's final report and GDS steps write 6_final.*.
#
# The rule (plan, section ECO 1): every mesh input port whose net, as routed,
# has ECO_MIN_PORT_WIRE_UM of wire or more gets one ECO_BUFFER on free sites at
# the core's edge beside its pin. The port keeps its net and pin; the loads and
# the old routing move to the buffer's output, and both nets are routed again.
# No start cell moves: only filler and decap cells under the new buffers are
# taken out, and the gaps are filled again afterwards.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_cell $::env(ECO_BUFFER)
set min_wire [expr {double($::env(ECO_MIN_PORT_WIRE_UM))}]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
set master [$db findMaster $buffer_cell]
if { $master eq "NULL" } {
  utl::error FLW 700 "ECO buffer $buffer_cell is not in the libraries."
}
set width [$master getWidth]
set dbu [$block getDbUnitsPerMicron]

proc um { value } { return [format %.3f [expr {$value / double($::dbu)}]] }

# A filler or decap cell may give way to a buffer; every other cell stays.
proc is_filler { inst } {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

# PORTS
# Mesh inputs: requests, acknowledgments, credits and the mesh's ready.
set mesh_pattern {^(req[01]_valid|req[01]_data\[[0-9]+\]|ack_valid|ack_data\[[0-9]+\]|mc[01]_credit|cpl_credit|mesh_ready)$}
set chosen {}
set table [open $report_dir/eco1_ports.txt w]
puts $table "# port pin_x_um pin_y_um wire_um loads chosen"
set mesh_inputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || ![regexp $mesh_pattern $name] } {
    continue
  }
  incr mesh_inputs
  set net [$bterm getNet]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set loads [llength [$net getITerms]]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set take [expr {$length >= $min_wire * $dbu && $loads > 0}]
  puts $table "$name [um $pin_x] [um $pin_y] [um $length] $loads [expr {$take ? "yes" : "no"}]"
  if { $take } {
    lappend chosen [list $name $pin_x $pin_y]
  }
}
close $table
if { $mesh_inputs == 0 } {
  utl::error FLW 701 "No mesh input port found."
}
puts "eco1: [llength $chosen] of $mesh_inputs mesh inputs have $min_wire um of port wire or more"

# SITES
# The rows that end at the core's edge beside the pins. For each port the row
# nearest its pin is tried first, then the next nearest, and in a row the slot
# nearest the row's end whose sites hold only filler and decap cells and no
# earlier buffer, within ECO_SLOT_REACH_UM of the end.
set reach [expr {round($::env(ECO_SLOT_REACH_UM) * $dbu)}]
set pin_edge_x [lindex [lindex $chosen 0] 1]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { abs([$box xMax] - $pin_edge_x) <= 5 * $dbu } {
    lappend rows $row
  }
}
if { [llength $rows] == 0 } {
  utl::error FLW 703 "No row ends beside the mesh pins."
}
# The cells near each row's end, found once.
set row_cells [dict create]
foreach row $rows { dict set row_cells $row {} }
foreach inst [$block getInsts] {
  set ibox [$inst getBBox]
  foreach row $rows {
    set box [$row getBBox]
    if { [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] && [$ibox xMax] > [$box xMax] - $reach - 2 * $width
         && [$ibox xMin] < [$box xMax] } {
      dict lappend row_cells $row $inst
    }
  }
}

proc slot_free { row x0 x1 } {
  foreach inst [dict get $::row_cells $row] {
    set ibox [$inst getBBox]
    if { [$ibox xMin] < $x1 && [$ibox xMax] > $x0 && ![is_filler $inst] } { return 0 }
  }
  foreach taken $::taken {
    lassign $taken trow tx0 tx1
    if { $trow eq $row && $tx0 < $x1 && $tx1 > $x0 } { return 0 }
  }
  return 1
}

proc find_slot { pin_y } {
  set order [lsort -real -index 0 [lmap row $::rows {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}] $row
  }]]
  foreach pair [lrange $order 0 7] {
    set row [lindex $pair 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (([$box xMax] - $::width - $origin) / $site) * $site}]
    while { $x >= [$box xMax] - $::reach } {
      if { [slot_free $row $x [expr {$x + $::width}]] } {
        return [list $row $x]
      }
      set x [expr {$x - $site}]
    }
  }
  return {}
}

# EDITS
# The router keeps its grid from here on, so that only the changed nets get
# new guides.
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

set taken {}
set removed {}
set placed [open $report_dir/eco1_buffers.txt w]
puts $placed "# buffer port x_um y_um orient input_net output_net fillers_removed"
set index 0
foreach port [lsort -index 2 -integer $chosen] {
  lassign $port name pin_x pin_y
  set slot [find_slot $pin_y]
  if { $slot eq "" } {
    utl::error FLW 702 "No free sites near the pin of $name."
  }
  lassign $slot row x
  set box [$row getBBox]
  set y [$box yMin]
  lappend taken [list $row $x [expr {$x + $width}]]
  # Filler and decap cells under the slot give way.
  set gone {}
  foreach inst [dict get $row_cells $row] {
    set ibox [$inst getBBox]
    if { [is_filler $inst] && [$ibox xMin] < $x + $width && [$ibox xMax] > $x } {
      lappend gone $inst
    }
  }
  foreach inst $gone {
    foreach other $rows {
      set cells [dict get $row_cells $other]
      set at [lsearch -exact $cells $inst]
      if { $at >= 0 } { dict set row_cells $other [lreplace $cells $at $at] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  set gone [lrange $removed end-[expr {[llength $gone] - 1}] end]

  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
    -location [list [um $x] [um $y]] -buffer_name eco1_in -net_name eco1_in]
  set inst [$block findInst [get_full_name $buffer]]
  set out_net [[$inst findITerm Y] getNet]
  $inst rename eco1_in_buf$index
  $out_net rename eco1_in_net$index
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $placed "[$inst getName] $name [um $x] [um $y] [$row getOrient] [$net getName] [$out_net getName] [join $gone ,]"
  # Both nets are routed again: the port's net now ends at the buffer, and
  # the buffer's output net takes the loads.
  foreach changed [list $net $out_net] {
    if { [$changed getWire] ne "NULL" } {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  incr index
}
close $placed
puts "eco1: $index buffers placed, [llength $removed] filler and decap cells taken out"

global_connect
global_route -end_incremental

# ROUTING
set_propagated_clock [all_clocks]
set route_args [list -output_drc $report_dir/eco1_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

# FILL
# The gaps left beside the buffers are filled with the flow's own filler list.
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
