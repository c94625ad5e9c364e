# CLOCK WIRE ESTIMATE
# M5's resistance is about 19 ohm/um, against the 51 ohm/um of the
# platform's average clock wire.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc ::top_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::top_clock_buffer {block master name x y input_net} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# SINKS
# The core clock port reaches the eight partitions and the hub's registers,
# and nothing else.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_x [lindex [::top_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] 0]
set port_y [lindex [::top_centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] 1]
set partition_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "tsd_slice"} {
    if {![regexp {u_slice([0-7])$} [$inst getName] -> index]} {
      error "clock_trunk.tcl: cannot tell the slice number of [$inst getName]"
    }
    dict set partition_pins $index $iterm
  } elseif {[string match SDFH* [$master getName]]} {
    lappend register_pins $iterm
  } else {
    error "clock_trunk.tcl: [$inst getName] ([$master getName]) on core_clk is neither a register nor a partition"
  }
}
if {[dict size $partition_pins] != 8} {
  error "clock_trunk.tcl: [dict size $partition_pins] partition clock pins on core_clk, expected 8"
}

# GEOMETRY
# The trunk runs down the middle of the spine, between the clock pins of the
# left and right partitions. Each band's tap stands level with its pins.
set left_x {}
set right_x {}
dict for {index iterm} $partition_pins {
  lassign [::top_centre [$iterm getBBox]] x y
  dict set pin_place $index [list $x $y]
  if {$index % 2 == 0} {
    lappend left_x $x
  } else {
    lappend right_x $x
  }
}
set spine_left [tcl::mathfunc::max {*}$left_x]
set spine_right [tcl::mathfunc::min {*}$right_x]
set trunk_x [expr {($spine_left + $spine_right) / 2}]

# Branch buffers stand just outside the partitions' placement halo.
set reach [expr {round(3.0 * $dbu)}]

set sum_x 0.0
set sum_y 0.0
foreach iterm $register_pins {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set hub_x [expr {round($sum_x / [llength $register_pins])}]
set hub_y [expr {round($sum_y / [llength $register_pins])}]

# TRUNK
# One buffer at the entry and one at each band, the trunk's nets on M6 and
# M7 with twice the width and spacing. The band's two branch buffers and,
# at the band nearest the hub's registers, the hub's tap hang on each band
# buffer's net.
catch {create_ndr -name top_clock_trunk -width *2 -spacing *2}
set entry_y [expr {$port_y - round(4.0 * $dbu)}]
set net [::top_clock_buffer $block $trunk_master clock_trunk_entry $trunk_x $entry_y $port_net]
set trunk_nets [list $net]
set hub_band 0
set hub_distance ""
for {set band 0} {$band < 4} {incr band} {
  set band_y [lindex [dict get $pin_place [expr {2 * $band}]] 1]
  set net [::top_clock_buffer $block $trunk_master clock_tap_$band $trunk_x $band_y $net]
  lappend trunk_nets $net
  dict set tap_nets $band $net
  if {$hub_distance eq "" || abs($band_y - $hub_y) < $hub_distance} {
    set hub_distance [expr {abs($band_y - $hub_y)}]
    set hub_band $band
  }

  # BRANCHES
  foreach index [list [expr {2 * $band}] [expr {2 * $band + 1}]] {
    lassign [dict get $pin_place $index] x y
    set x [expr {$index % 2 == 0 ? $x + $reach : $x - $reach}]
    set branch [::top_clock_buffer $block $branch_master clock_branch_$index $x $y $net]
    set pin [dict get $partition_pins $index]
    $pin disconnect
    $pin connect $branch
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr top_clock_trunk -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}

# HUB TAP
# The hub's registers move to a tap of their own at their centre. The tree
# builder then makes their tree from that net alone.
set hub_net [::top_clock_buffer $block $trunk_master clock_hub_tap $hub_x $hub_y [dict get $tap_nets $hub_band]]
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $hub_net
}
puts [format "clock_trunk.tcl: trunk at x = %.1f um, %d hub registers on a tap at (%.1f, %.1f) um from band %d" \
  [expr {$trunk_x / double($dbu)}] [llength $register_pins] [expr {$hub_x / double($dbu)}] \
  [expr {$hub_y / double($dbu)}] $hub_band]

# TREE BUILDER
# Only the hub's tap net and the fabric clock get trees. The skew bound
# keeps the builder from spending skew on timing, since the partitions'
# registers are balanced against these.
set fabric_net [[$block findBTerm fab_clk] getNet]
set ::env(CTS_ARGS) [list -clk_nets [list [$hub_net getName] [$fabric_net getName]] -max_skew $::env(TOP_CTS_MAX_SKEW)]
