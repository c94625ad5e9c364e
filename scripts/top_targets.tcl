set step $::env(TOP_TARGETS_STEP)
set corner $::env(TOP_TARGETS_CORNER)
set out $::env(TOP_TARGETS_DIR)
set platform $::env(PLATFORM_DIR)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::target_corner $corner
set ::target_misses 0

proc judge {name value limit unit} {
  if {$limit eq ""} {
    puts [format "top_targets: %-40s %9.1f %-3s (%s)" $name $value $unit $::target_corner]
    return
  }
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  if {$verdict eq "MISSED"} {
    incr ::target_misses
  }
  puts [format "top_targets: %-40s %9.1f %-3s limit %6.1f  %s (%s)" $name $value $unit $limit $verdict $::target_corner]
}

proc miss {text} {
  incr ::target_misses
  puts "top_targets: $text, MISSED ($::target_corner)"
}

# LIBRARIES
# One corner a session.
define_corners $corner
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*] {
      read_liberty -corner $corner $file
    }
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib

# Clock arrival at every register and SRAM clock pin of a clock: early, late
# and their middle.
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "tsd_slice"} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "-INF"} {
      miss "[get_full_name $pin] has no clock arrival"
      continue
    }
    lappend arrivals [list $early $late [expr {($early + $late) / 2.0}]]
  }
  return $arrivals
}

proc column {rows index} {
  lmap row $rows { lindex $row $index }
}

# SLICE
# The slice's own tree, from its clock pin to its registers and SRAMs, on its
# own routed layout. The top step adds it to the arrival at each copy's pin.
# The slice's SDC is read without its driving cells, whose delay on the
# clock port belongs to the top's tree, not to the slice's.
if {$step eq "slice"} {
  read_db $::env(SLICE_FINAL)/6_final.odb
  set ::env(SLICE_VIEWS) 1
  read_sdc $::env(TOP_SLICE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SLICE_FINAL)/6_final.spef
  set arrivals [sink_arrivals core_clk]
  set early [tcl::mathfunc::min {*}[column $arrivals 0]]
  set late [tcl::mathfunc::max {*}[column $arrivals 1]]
  set middle_first [tcl::mathfunc::min {*}[column $arrivals 2]]
  set middle_last [tcl::mathfunc::max {*}[column $arrivals 2]]
  set mean [expr {[tcl::mathop::+ {*}[column $arrivals 2]] / [llength $arrivals]}]
  set channel [open $out/slice_tree_$corner.txt w]
  puts $channel [list $early $late $middle_first $middle_last $mean]
  close $channel
  judge "slice tree, earliest register" $early "" ps
  judge "slice tree, latest register" $late "" ps
  judge "slice tree, skew at its registers" [expr {$middle_last - $middle_first}] "" ps
  judge "slice tree, mean at its registers" $mean "" ps
  if {$::target_misses} {
    exit 1
  }
  exit 0
}

# TOP
foreach file [glob $::env(TOP_SLICE_VIEWS)/tsd_slice_$corner.lib] {
  read_liberty -corner $corner $file
}
read_db $::env(TOP_FINAL)/6_final.odb
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_FINAL)/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
# Skew and insertion count from the clock port to every register of both
# levels (Clocking of the top level). Threshold voltage, layers and drop are
# from the plan.
set skew_limit 100.0
set insertion_limit 600.0
set slvt_limit 35.0
set signal_top M7
set supply_top M9
set drop_limit 2.0

# CLOCK THROUGH THE HIERARCHY
set channel [open $out/slice_tree_$corner.txt]
lassign [read $channel] slice_early slice_late slice_first slice_last slice_mean
close $channel
set arrivals [sink_arrivals core_clk]
set middles [column $arrivals 2]
set lates [column $arrivals 1]
judge "hub registers, skew" [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] "" ps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsd_slice"} continue
  set pin [get_pins [$inst getName]/core_clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set middle [expr {($early + $late) / 2.0}]
  lappend middles [expr {$middle + $slice_first}] [expr {$middle + $slice_last}]
  lappend lates [expr {$late + $slice_late}]
  puts [format "top_targets: %-40s %9.1f to %.1f ps (%s)" "[$inst getName] registers" \
    [expr {$middle + $slice_first}] [expr {$middle + $slice_last}] $corner]
}
judge "core_clk skew, both levels" [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] $skew_limit ps
judge "core_clk insertion, both levels (late)" [tcl::mathfunc::max {*}$lates] $insertion_limit ps
set fabric [sink_arrivals fab_clk]
judge "fab_clk skew" [expr {[tcl::mathfunc::max {*}[column $fabric 2]] - [tcl::mathfunc::min {*}[column $fabric 2]]}] $skew_limit ps
judge "fab_clk insertion (late)" [tcl::mathfunc::max {*}[column $fabric 1]] $insertion_limit ps

if {$corner eq "slow"} {
  # UTILIZATION AND THRESHOLD VOLTAGE
  # Fill and decap cells count in neither, taps in the area only.
  set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / ($dbu * $dbu)}]
  set notch_area 0.0
  set used_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }
  set rows_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  }
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    }
  }
  judge "utilization, with the partitions" [expr {100.0 * $used_area / ($rows_area + $macro_area)}] "" %
  judge "utilization of the top's rows" [expr {100.0 * ($used_area - $macro_area) / $rows_area}] "" %
  judge "SLVT share of the top's cells" [expr {100.0 * $slvt_cells / $cells}] $slvt_limit %

  # ROUTING LAYERS
  # Signal and clock wires, vias and pins stay on M7 or below, supply wires
  # on M9 or below.
  set tech [ord::get_db_tech]
  set ::signal_level [[$tech findLayer $signal_top] getRoutingLevel]
  set ::supply_level [[$tech findLayer $supply_top] getRoutingLevel]
  set ::above {}
  proc note_layer {layer level where} {
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
      dict incr ::above "[$layer getName] $where"
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      set done $odb::dbWireDecoder_END_DECODE
      set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_RECT]
      while {[set opcode [$decoder next]] != $done} {
        if {$opcode in $paths} {
          note_layer [$decoder getLayer] $::signal_level "signal wires"
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          note_layer [[$decoder getTechVia] getTopLayer] $::signal_level "signal vias"
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
          note_layer [[$decoder getVia] getTopLayer] $::signal_level "signal vias"
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          note_layer [$via getTopLayer] $::supply_level "supply vias"
        } else {
          note_layer [$box getTechLayer] $::supply_level "supply wires"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set level [expr {[$bterm getSigType] in {POWER GROUND} ? $::supply_level : $::signal_level}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        note_layer [$box getTechLayer] $level pins
      }
    }
  }
  if {[dict size $::above]} {
    dict for {where count} $::above {
      miss "$count shapes above their top layer: $where"
    }
  } else {
    puts "top_targets: signals on $signal_top and below, supply on $supply_top and below, met"
  }

  # STATIC DROP OF BOTH LEVELS
  # Each level's sign-off run measures its own drop. Their sum is held to
  # the whole budget.
  set total 0.0
  foreach {level report} [list tsd_top $::env(TOP_SIGNOFF_REPORT) tsd_slice $::env(SLICE_SIGNOFF_REPORT)] {
    if {![file exists $report]} {
      miss "no sign-off report of $level at $report for its drop"
      continue
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {"ir_drop_pct":\s*([-0-9.eE]+)} $text -> drop]} {
      miss "the sign-off report of $level has no ir_drop_pct"
      continue
    }
    judge "static drop, $level" $drop "" %
    set total [expr {$total + $drop}]
  }
  judge "static drop, both levels" $total $drop_limit %
}

if {$::target_misses} {
  puts "top_targets: FAIL, $::target_misses misses ($corner)"
  exit 1
}
puts "top_targets: pass ($corner)"
