set ::target_corner $::env(REPORT_CORNER)
set ::env(CORNERS) $::target_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::target_misses 0

proc judge {name value limit unit} {
  if {$limit eq ""} {
    puts [format "slice_targets: %-28s %9.1f %-3s (%s)" $name $value $unit $::target_corner]
    return
  }
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  if {$verdict eq "MISSED"} {
    incr ::target_misses
  }
  puts [format "slice_targets: %-28s %9.1f %-3s limit %6.1f  %s (%s)" $name $value $unit $limit $verdict $::target_corner]
}

# TARGETS
# Vt share, skew and insertion follow the plan. The slice's own share of the
# 100 ps skew through both levels is 50 ps (Partition budgets). Its tree
# takes about 250 ps of the 600 ps insertion (Clocking of the top level).
set slvt_limit 35.0
set skew_limit 50.0
set insertion_limit 250.0
set top_layer M6

# UTILIZATION AND THRESHOLD VOLTAGE
# Fill and decap cells count in neither. Taps count in the area only.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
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
judge "utilization" [expr {100.0 * $used_area / $core_area}] "" %
judge "SLVT share of cells" [expr {100.0 * $slvt_cells / $cells}] $slvt_limit %

# ROUTING LAYERS
# Signal and clock wires, supply wires and pins must all stay on M6 or below.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set ::target_top_level $top_level
set ::target_above {}
proc note_layer {layer where} {
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $::target_top_level} {
    dict incr ::target_above "[$layer getName] $where"
  }
}
set decoder [odb::dbWireDecoder]
set layer_opcodes [lmap code {PATH JUNCTION SHORT VIA TECH_VIA} { set ::odb::dbWireDecoder_$code }]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $layer_opcodes} {
        note_layer [$decoder getLayer] wires
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        note_layer [$via getTopLayer] "supply vias"
      } else {
        note_layer [$box getTechLayer] "supply wires"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_layer [$box getTechLayer] pins
    }
  }
}
dict for {what count} $::target_above {
  puts "slice_targets: $count shapes of $what above $top_layer"
}
judge "routing layers above $top_layer" [dict size $::target_above] 0 ""

# TIMING
# Extraction comes after the layer check, since it leaves the wires out of
# the database.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
if {[string index $::env(STAGE) 0] >= 5 && $::env(STAGE) ne "5_1_grt"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$::env(STAGE)_$::env(CORNERS).spef
  read_spef $::env(OBJECTS_DIR)/$::env(STAGE)_$::env(CORNERS).spef
} else {
  estimate_parasitics -placement
}

# CLOCK TREE
# Latency is taken midway between the early and the late arrival, at the
# clock pins of the registers and the SRAMs. Clock gates are no sinks.
set latencies {}
set late_latencies {}
set sram_latencies {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    set pin_name CLK
  } elseif {$name eq "fakeram_256x64"} {
    set pin_name clk
  } else {
    continue
  }
  set pin [get_pins [$inst getName]/$pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts "slice_targets: [$inst getName]/$pin_name has no clock arrival"
    incr ::target_misses
    continue
  }
  lappend latencies [list [expr {($early + $late) / 2.0}] [$inst getName]/$pin_name]
  lappend late_latencies $late
  if {$pin_name eq "clk"} {
    lappend sram_latencies [format "%s %.1f" [$inst getName] [expr {($early + $late) / 2.0}]]
  }
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
puts "slice_targets: earliest sink $earliest_pin, latest $latest_pin"
puts "slice_targets: SRAM clock latency [join $sram_latencies {, }] ps"
judge "clock skew at sinks" [expr {$latest - $earliest}] $skew_limit ps
judge "clock insertion (late)" [tcl::mathfunc::max {*}$late_latencies] $insertion_limit ps
judge "clock insertion (mean)" [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies]}] "" ps

# CLOCK SLEW
# Every input pin on a net of the tree. The slew is judged where the SDC
# sets a clock-path max transition, and reported otherwise.
set channel [open $::env(SLICE_SDC)]
set slew_limit ""
regexp -line {^\s*set_max_transition\s+(?:-clock_path\s+)(\S+)} [read $channel] -> slew_limit
close $channel
set worst_slew 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
puts "slice_targets: worst clock slew at $worst_slew_pin"
judge "clock pin slew, worst" $worst_slew $slew_limit ps

# VERDICT
if {$::target_misses} {
  puts "slice_targets: fail, $::target_misses targets missed ($::target_corner)"
} else {
  puts "slice_targets: pass ($::target_corner)"
}
