# SCAN CHAINS OF THE TOP BY LOCATION
# The chains of the core domain hold equal counts of flops over both levels.
# Chains 0 to 63 pass through the slices, so each ends with a segment of top
# flops next to its slice, between the slice's scan_out pin and its scan_out
# port. The slices' scan inputs stay wired as in the RTL, since the
# equivalence proof compares every input of the slices.
# The rest of the core domain's flops, and those of the fabric domain, are cut
# into strips of equal count across the die, one strip a chain. Such a chain
# starts at its scan_in port on the top edge, runs down the left half of its
# strip and back up the right half to its scan_out port. Within a half, and
# within a segment, the flops are taken in rows of 1.08 um in alternating
# direction. The order is written to RESULTS_DIR/scan_chains.txt.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to,
# through buffers and inverters.
proc ::top_clock_port {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    incr seen
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [::top_clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "top_scan_stitch.tcl: the clock of [$inst getName] reaches no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

set chain_limit $::env(SCAN_CHAIN_MAX)
set plan [list core_clk $::env(TOP_SCAN_CORE_CHAINS) fab_clk $::env(TOP_SCAN_FABRIC_CHAINS)]

# SLICE CHAINS
# Chain 8s+j of the top is chain j of u_slice<s>. Their lengths come from the
# slice's own chain listing.
set slice_length [dict create]
set channel [open $::env(TOP_SLICE_SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
  dict incr slice_length [lindex $line 0]
}
close $channel
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsd_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set slice_chains [dict size $slice_length]
foreach port [dict keys $domains] {
  if {![dict exists $plan $port]} {
    error "top_scan_stitch.tcl: flops on $port, which has no chains"
  }
}

# PORT BUFFERS
# The scan ports get their buffers here, since the flow buffered the ports
# before the chains existed. A scan output that the RTL tied low gives up its
# tie cell first.
proc ::top_port_buffer {block port name} {
  set bterm [$block findBTerm $port]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {[$box yMin] - 3 * [$master getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc ::top_scan_input {block chain} {
  set port "scan_in\[$chain\]"
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    [$block findBTerm $port] connect $net
  }
  set buffer [::top_port_buffer $block $port scan_in_buffer_$chain]
  set inner [odb::dbNet_create $block scan_in_buffer_${chain}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

proc ::top_scan_output {block chain} {
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $drivers 0]
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  set buffer [::top_port_buffer $block $port scan_out_buffer_$chain]
  set outer [odb::dbNet_create $block scan_out_buffer_${chain}_net]
  $bterm connect $outer
  [$buffer findITerm Y] connect $outer
  return [$buffer findITerm A]
}

# The flow's buffers between a slice's scan_out pin and its port are left
# without loads once the port moves to the end of the segment. They are
# removed, back to the slice's pin.
proc ::top_drop_dangling {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net ne "NULL"} {
      ::top_drop_dangling $output_net
      if {[llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]]} continue
      odb::dbNet_destroy $output_net
    }
    odb::dbInst_destroy $inst
  }
}

# Flops of one half strip in rows, the first row at the top when going down.
proc ::top_half_order {flops downward row_height} {
  set rows [dict create]
  foreach entry $flops {
    dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
  }
  set keys [lsort -integer [expr {$downward ? "-decreasing" : "-increasing"}] [dict keys $rows]]
  set order {}
  set leftward 0
  foreach key $keys {
    set row [lsort -integer -index 1 [expr {$leftward ? "-decreasing" : "-increasing"}] [dict get $rows $key]]
    lappend order {*}$row
    set leftward [expr {!$leftward}]
  }
  return $order
}

# A synchronizer's first stage never ends a chain, where its output would
# drive the scan port. It swaps places with the flop before it.
proc ::top_first_stage {entry} {
  return [string match *first_stage* [[lindex $entry 0] getName]]
}

# Flops of one segment in rows from the top of the die down.
proc ::top_segment_order {flops row_height} {
  return [::top_half_order $flops 1 $row_height]
}

# Swaps a synchronizer's first stage away from the end of an order.
proc ::top_clear_end {order chain} {
  set end [expr {[llength $order] - 1}]
  set swap $end
  while {$swap >= 0 && [::top_first_stage [lindex $order $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "top_scan_stitch.tcl: chain $chain holds only synchronizer first stages"
  }
  if {$swap != $end} {
    set stage [lindex $order $end]
    set order [lreplace $order $end $end [lindex $order $swap]]
    set order [lreplace $order $swap $swap $stage]
  }
  return $order
}

# Joins the flops of an order QN to SI after the net first, lists them and
# returns the net of the last QN.
proc ::top_stitch {block listing chain order first} {
  set previous $first
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    puts $listing "$chain $position [$inst getName]"
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_out]
      [$inst findITerm QN] connect $previous
    }
    incr position
  }
  return $previous
}

# STITCH
set row_height [expr {round(1.08 * $dbu)}]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]

# SEGMENTS AFTER THE SLICES
# Each core chain, own or through a slice, aims at the same total. A slice
# takes its segments from the top flops nearest the centre of its scan_out
# pins, the slices choosing in turn.
set core_flops [dict get $domains core_clk]
set core_chains [llength [dict get $plan core_clk]]
set slice_total 0
dict for {chain length} $slice_length {
  incr slice_total $length
}
set slice_total [expr {$slice_total * [llength $slices]}]
set aim [expr {int(ceil(double([llength $core_flops] + $slice_total) / ($core_chains + [llength $slices] * $slice_chains)))}]
if {$aim > $chain_limit} {
  utl::warn FLW 631 "core_clk: chains of $aim flops, over the aim of $chain_limit."
}

set by_distance [dict create]
set quota [dict create]
foreach slice $slices {
  set inst [$block findInst $slice]
  set x 0
  set y 0
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set box [[$inst findITerm "scan_out\[$chain\]"] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / $slice_chains}]
  set y [expr {$y / $slice_chains}]
  set ranked [lmap entry $core_flops {
    list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] $entry
  }]
  dict set by_distance $slice [lmap pair [lsort -integer -index 0 $ranked] { lindex $pair 1 }]
  set need 0
  dict for {chain length} $slice_length {
    incr need [expr {max(0, $aim - $length)}]
  }
  dict set quota $slice $need
}

set taken [dict create]
set picked [dict create]
set next [dict create]
foreach slice $slices {
  dict set picked $slice {}
  dict set next $slice 0
}
set open_slices $slices
while {[llength $open_slices]} {
  set still_open {}
  foreach slice $open_slices {
    set ranked [dict get $by_distance $slice]
    set index [dict get $next $slice]
    while {$index < [llength $ranked] && [dict exists $taken [lindex $ranked $index 0]]} {
      incr index
    }
    if {$index >= [llength $ranked]} {
      error "top_scan_stitch.tcl: too few core flops for the segments of $slice"
    }
    set entry [lindex $ranked $index]
    dict set taken [lindex $entry 0] 1
    dict set next $slice [expr {$index + 1}]
    dict lappend picked $slice $entry
    if {[llength [dict get $picked $slice]] < [dict get $quota $slice]} {
      lappend still_open $slice
    }
  }
  set open_slices $still_open
}

# Each slice's flops are cut by height into its segments, chain 0 at the top.
set slice_index 0
foreach slice $slices {
  set members [lsort -integer -decreasing -index 2 [dict get $picked $slice]]
  set first 0
  dict for {slice_chain length} $slice_length {
    set count [expr {max(0, $aim - $length)}]
    set chain [expr {$slice_index * $slice_chains + $slice_chain}]
    set order [::top_segment_order [lrange $members $first [expr {$first + $count - 1}]] $row_height]
    incr first $count
    set pin [[$block findInst $slice] findITerm "scan_out\[$slice_chain\]"]
    set tail [::top_scan_output $block $chain]
    ::top_drop_dangling [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_segment_buffer_$chain]
    set pin_box [$pin getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$pin getNet]
    set previous [odb::dbNet_create $block scan_segment_buffer_${chain}_net]
    [$buffer findITerm Y] connect $previous
    if {[llength $order]} {
      set order [::top_clear_end $order $chain]
    }
    $tail connect [::top_stitch $block $listing $chain $order $previous]
    utl::info FLW 633 "Chain $chain: [llength $order] top flops after $slice chain $slice_chain."
  }
  incr slice_index
}
set remaining {}
foreach entry $core_flops {
  if {![dict exists $taken [lindex $entry 0]]} {
    lappend remaining $entry
  }
}
dict set domains core_clk $remaining

# OWN CHAINS
dict for {port chains} $plan {
  if {![dict exists $domains $port]} {
    error "top_scan_stitch.tcl: no scan flops on $port for chains $chains"
  }
  set flops [lsort -integer -index 1 [dict get $domains $port]]
  set flop_count [llength $flops]
  set chain_count [llength $chains]
  set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
  if {$longest > $chain_limit} {
    utl::warn FLW 631 "$port: own chains of $longest flops, over the aim of $chain_limit."
  }

  for {set strip 0} {$strip < $chain_count} {incr strip} {
    set chain [lindex $chains $strip]
    set first [expr {$strip * $flop_count / $chain_count}]
    set last [expr {($strip + 1) * $flop_count / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set order [concat \
      [::top_half_order [lrange $members 0 [expr {$middle - 1}]] 1 $row_height] \
      [::top_half_order [lrange $members $middle end] 0 $row_height]]
    set order [::top_clear_end $order $chain]

    set chain_end [::top_stitch $block $listing $chain $order [::top_scan_input $block $chain]]
    [::top_scan_output $block $chain] connect $chain_end
    utl::info FLW 632 "Chain $chain on $port: [llength $order] flops."
  }
}
close $listing
