# SCAN CHAINS BY LOCATION
# The scan flops are cut into SCAN_CHAINS horizontal bands of equal count.
# Each chain starts at scan_in[k] on the spine edge, runs out along the upper
# half of its band and back along the lower half to scan_out[k].
# SDFH has only QN, so every flop inverts what it shifts, and a chain of an
# odd number of flops gives scan_in back inverted. The order is written to
# RESULTS_DIR/scan_chains.txt for the shift simulation.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch.tcl: $flop_count scan flops for $chain_count chains"
}
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $chain_limit} {
  error "scan_stitch.tcl: chains of $chain_length flops are over the limit of $chain_limit"
}

# PORT BUFFERS
# The scan ports get their buffers here, since the flow buffered the ports
# before the chains existed. A scan output that was tied low gives up its tie
# cell first.
proc scan_port_buffer {block port name} {
  set bterm [$block findBTerm $port]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {[$box xMin] - [$master getWidth] - 2 * [$master getHeight]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_input_net {block port name} {
  set net [[$block findBTerm $port] getNet]
  set buffer [scan_port_buffer $block $port $name]
  set inner [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

proc release_output {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {![llength [$net getBTerms]]} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {![llength $loads]} {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $net
      }
    }
  }
  return $bterm
}

proc scan_output_buffer {block port name} {
  set bterm [release_output $block $port]
  set buffer [scan_port_buffer $block $port $name]
  set outer [odb::dbNet_create $block ${name}_net]
  $bterm connect $outer
  [$buffer findITerm Y] connect $outer
  return [$buffer findITerm A]
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "scan_stitch.tcl: [$inst getName] has no QN net"
  }
  return $net
}

# BANDS
set by_height [lsort -integer -index 2 $flops]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set middle [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$middle - 1}]]
  set upper [lrange $band $middle end]
  set order [concat [lsort -integer -decreasing -index 1 $upper] [lsort -integer -index 1 $lower]]

  # STITCH
  set previous [scan_input_net $block "scan_in\[$chain\]" scan_in_buffer_$chain]
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    puts $listing "$chain $position [$inst getName]"
    set previous [output_net $inst]
    incr position
  }
  [scan_output_buffer $block "scan_out\[$chain\]" scan_out_buffer_$chain] connect $previous
}
close $listing

# The port buffers are new cells, so their supply pins are joined here.
global_connect
puts "scan_stitch.tcl: $flop_count scan flops in $chain_count chains of up to $chain_length"
