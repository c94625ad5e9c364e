# SCAN CHAINS OF THE TOP BY LOCATION
# Each clock domain's scan flops are cut into strips of equal count across the
# die, one strip a chain. A chain starts at its scan_in port on the top edge,
# runs down the left half of its strip and back up the right half to its
# scan_out port. Within a half the flops are taken in rows of 1.08 um, in
# alternating direction. The order is written to RESULTS_DIR/scan_chains.txt.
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

# STITCH
set row_height [expr {round(1.08 * $dbu)}]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {port chains} $plan {
  if {![dict exists $domains $port]} {
    error "top_scan_stitch.tcl: no scan flops on $port for chains $chains"
  }
  set flops [lsort -integer -index 1 [dict get $domains $port]]
  set flop_count [llength $flops]
  set chain_count [llength $chains]
  set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
  if {$longest > $chain_limit} {
    utl::warn FLW 631 "$port: chains of $longest flops, over the aim of $chain_limit."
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

    set previous [::top_scan_input $block $chain]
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
    [::top_scan_output $block $chain] connect $previous
    utl::info FLW 632 "Chain $chain on $port: $position flops."
  }
}
close $listing
