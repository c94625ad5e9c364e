# SCAN CHAINS
source $::env(SCAN_REORDER_TCL)

# SRAM CLOCK PINS
# Each SRAM gets a copy of the nearest leaf driver of the register tree, on
# that driver's input net. The SRAM is then clocked one leaf level down, like
# the registers, and its 25 fF pin loads no leaf net of theirs. Only leaves
# that reach core_clk through buffers and an even number of inverters
# qualify, since a leaf behind a clock gate would stop the SRAM with it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::slice_ungated {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaf_drivers [$net getName]]} continue
  if {![::slice_ungated $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_drivers [$net getName] [$iterm getInst]
    }
  }
}
if {![dict size $leaf_drivers]} {
  error "post_cts.tcl: the clock tree has no ungated leaf buffers"
}

proc ::slice_signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
  }
  error "post_cts.tcl: [$inst getName] has no $direction pin"
}

foreach entry $::slice_sram_clocks {
  lassign $entry sram_name net_name
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set nearest_distance 0
  foreach driver [dict values $leaf_drivers] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }

  # The copy stands beside its original, so the net above stays short and
  # sharp, and the copy drives the wire to the SRAM.
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_[string map {. _} $sram_name]]
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED

  [::slice_signal_pin $buffer input] connect [[::slice_signal_pin $nearest input] getNet]
  set sram_clock [odb::dbNet_create $block clknet_sram_[string map {. _} $sram_name]]
  $sram_clock setSigType CLOCK
  [::slice_signal_pin $buffer output] connect $sram_clock
  $clock_pin connect $sram_clock
  puts [format "post_cts.tcl: %s/clk on a %s copied from %s, %.1f um away" $sram_name [$master getName] \
    [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
global_connect

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which only
# now exists, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "post_cts.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "post_cts.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
