set corner $::env(TOP_FLAT_CORNER)
set mode $::env(TOP_FLAT_MODE)
set out $::env(TOP_FLAT_DIR)
set platform $::env(PLATFORM_DIR)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# LIBRARIES
# One corner a session. The SRAMs have only a typical view.
set kit_corner [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# NETLISTS AND PARASITICS
# The slice is linked from its own routed netlist, so the design is timed
# flat, and each copy takes its own routed parasitics.
read_verilog $::env(SLICE_FINAL)/6_final.v
read_verilog $::env(TOP_FINAL)/6_final.v
link_design -hier tsd_top
read_spef $::env(TOP_FINAL)/6_final.spef
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_slice$index $::env(SLICE_FINAL)/6_final.spef
}

# CONSTRAINTS
# The top's SDC holds for the whole design. The SRAMs inside the slices
# carry the 10% derate of a typical-only view, as in the slice's own SDC.
read_sdc $::env(TOP_SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_propagated_clock [all_clocks]

set misses 0
file delete $out/flat_${mode}_${corner}_census.txt
proc report_line {text} {
  puts "flat_timing: $::mode $::corner $text"
}

# WHOLE DESIGN
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < 0 || $hold < 0} {
  incr misses
}
report_line [format "design: setup %.1f ps, hold %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/flat_${mode}_${corner}_hold.rpt

# PAIRS
# Band k holds u_slice2k in R0 and u_slice2k+1 in MY. Band 0 is the top
# one and the farthest from the hub, whose registers centre in band 2, and
# band 3 is nearest the mesh ports. A pair's slack is the worst over every
# register inside its two slices and every path through their ports.
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[regexp {^u_slice([0-7])/} [get_full_name $pin] -> index]} {
    dict lappend data_pins $index $pin
  }
}

proc worst {pins property} {
  set value ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$value eq "" || $slack < $value} {
      set value $slack
      set ::worst_pin $pin
    }
  }
  return $value
}

foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set inside {}
  set ports {}
  foreach index $pair {
    lappend inside {*}[dict get $data_pins $index]
    foreach pin [get_pins u_slice$index/*] {
      if {[get_full_name $pin] ne "u_slice$index/core_clk"} {
        lappend ports $pin
      }
    }
  }
  set line "pair u_slice[lindex $pair 0] (R0), u_slice[lindex $pair 1] (MY):"
  foreach {label property} {setup slack_max hold slack_min} {
    set internal [worst $inside $property]
    set internal_pin $::worst_pin
    set boundary [worst $ports $property]
    set boundary_pin $::worst_pin
    append line [format " %s %.1f ps inside, %.1f ps through ports;" $label $internal $boundary]
    if {$internal < 0 || $boundary < 0} {
      incr misses
    }
    set delay [expr {$label eq "setup" ? "max" : "min"}]
    report_checks -path_delay $delay -to $internal_pin -digits 1 \
      > $out/flat_${mode}_${corner}_u_slice[lindex $pair 0]_${label}_inside.rpt
    report_checks -path_delay $delay -through $boundary_pin -digits 1 \
      > $out/flat_${mode}_${corner}_u_slice[lindex $pair 0]_${label}_ports.rpt
  }
  report_line [string trimright $line ";"]
}

# SCAN ENABLES
# In shift every scan flop's SE and every clock gate's SE (its test enable)
# must be timed from scan_en on both sides. A pin left untimed is a miss.
if {$mode eq "shift"} {
  set enables 0
  set gates 0
  set untimed_enables 0
  set enable_pins {}
  foreach pin [get_pins -hierarchical */SE] {
    incr enables
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      incr gates
    }
    if {[get_property $pin slack_max] in {"" INF} || [get_property $pin slack_min] in {"" INF}} {
      incr untimed_enables
      continue
    }
    lappend enable_pins $pin
  }
  if {![llength $enable_pins]} {
    incr misses
    report_line [format "scan enables: %d pins (%d of clock gates), %d untimed" $enables $gates $untimed_enables]
  } else {
    set enable_setup [worst $enable_pins slack_max]
    set enable_setup_pin $::worst_pin
    set enable_hold [worst $enable_pins slack_min]
    set enable_hold_pin $::worst_pin
    if {$untimed_enables > 0 || $enable_setup < 0 || $enable_hold < 0} {
      incr misses
    }
    report_line [format "scan enables: %d pins (%d of clock gates), %d untimed, setup %.1f ps, hold %.1f ps" \
      $enables $gates $untimed_enables $enable_setup $enable_hold]
    report_checks -path_delay max -to $enable_setup_pin -digits 1 > $out/flat_${mode}_${corner}_scan_enable_setup.rpt
    report_checks -path_delay min -to $enable_hold_pin -digits 1 > $out/flat_${mode}_${corner}_scan_enable_hold.rpt
  }
}

# PARTITION BUDGETS
# The slices' budgets of the grade (flow/grades.mk), from the mean clock
# arrival at the registers (here of both levels): outside each input, the
# scan inputs by their own figure, and inside each output (clock to pin)
# what the period leaves after the output budget and 35 ps of uncertainty.
# Shift takes 4000 ps outside either way. Each bus reports its worst bit on
# either side.
set mean [mean_clock_arrival core_clk]
report_line [format "mean clock arrival at the registers of both levels: %.1f ps" $mean]
if {$mode eq "func"} {
  set outside [expr {double($::env(TSD_SLICE_INPUT_PS))}]
  set scan_outside [expr {double($::env(TSD_SLICE_SCAN_INPUT_PS))}]
  set inside [expr {$::env(TSD_CORE_PERIOD_PS) - 35.0 - $::env(TSD_SLICE_OUTPUT_PS)}]
} else {
  set outside 4000.0
  set scan_outside 4000.0
  set inside 5965.0
}
# scan_en has budgets of its own (Partition budgets, Scan shift).
set scan_enable_outside [expr {$mode eq "shift" ? 5000.0 : $outside}]
set scan_enable_early -200.0

# The slice was closed with minimum delays of 0 in both modes, so an input
# may change no earlier than the mean arrival (0 ps), and an output's
# earliest clock to pin must cover the hold uncertainty of 8 ps less its
# minimum output delay of 0 (8 ps).
set outside_early 0.0
set inside_early 8.0

proc extreme {pins edge} {
  set value ""
  foreach pin $pins {
    foreach property [list arrival_${edge}_rise arrival_${edge}_fall] {
      set arrival [get_property $pin $property]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      if {$value eq "" || ($edge eq "max" ? $arrival > $value : $arrival < $value)} {
        set value $arrival
      }
    }
  }
  return $value
}

set census {}
foreach index {0 1 2 3 4 5 6 7} {
  set buses {}
  foreach pin [get_pins u_slice$index/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq ""} {
      set name [lindex [split [get_full_name $pin] /] end]
    }
    regsub {\[[0-9]+\]$} $name {} bus
    if {$bus eq "core_clk"} continue
    dict lappend buses $bus $pin
  }
  dict for {bus pins} $buses {
    set direction [get_property [lindex $pins 0] direction]
    set late [extreme $pins max]
    set early [extreme $pins min]
    set setup [worst $pins slack_max]
    set hold [worst $pins slack_min]
    if {$late eq "" && $early eq ""} {
      report_line [format "u_slice%d %-10s %-6s untimed" $index $bus $direction]
      lappend census "u_slice$index/$bus untimed"
      continue
    }
    lappend census "u_slice$index/$bus timed"
    # A bus timed on one side only has lost a path, which is a miss.
    if {$late eq "" || $early eq ""} {
      incr misses
      report_line [format "u_slice%d %-10s %-6s timed on one side only, late '%s', early '%s'" \
        $index $bus $direction $late $early]
      continue
    }
    if {$direction eq "input"} {
      set side outside
      set limit [expr {$bus eq "scan_in" ? $scan_outside : $outside}]
      set early_limit $outside_early
      if {$bus eq "scan_en"} {
        set limit $scan_enable_outside
        set early_limit $scan_enable_early
      }
    } else {
      set side inside
      set limit $inside
      set early_limit $inside_early
    }
    set used [expr {$late - $mean}]
    set verdict [expr {$used <= $limit ? "within" : "OVER"}]
    set early_used [expr {$early - $mean}]
    set early_verdict [expr {$early_used >= $early_limit ? "within" : "OVER"}]
    foreach result [list $verdict $early_verdict] {
      if {$result eq "OVER"} {
        incr misses
      }
    }
    report_line [format "u_slice%d %-10s %-6s %s late %.1f ps of %.0f %s, early %.1f ps of %.0f %s, setup %.1f ps, hold %.1f ps" \
      $index $bus $direction $side $used $limit $verdict $early_used $early_limit $early_verdict $setup $hold]
  }
}

# UNTIMED PORTS
# A port or slice bus that this mode leaves untimed is no miss here, since the
# other mode may time it. flat_untimed.py counts those that no mode times. An
# input with no load is listed as unloaded.
foreach port [get_ports *] {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
  if {$bus in {core_clk fab_clk}} continue
  set state untimed
  set net [get_nets -quiet [get_full_name $port]]
  if {[get_property $port direction] eq "input" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
    set state unloaded
  }
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {$slack ne "" && $slack ne "INF" && $slack ne "-INF"} {
      set state timed
    }
  }
  if {![info exists port_state($bus)] || $state eq "timed" || $port_state($bus) eq "unloaded"} {
    set port_state($bus) $state
  }
}
foreach bus [lsort [array names port_state]] {
  lappend census "port/$bus $port_state($bus)"
}
set census_file [open $out/flat_${mode}_${corner}_census.txt w]
puts $census_file [join $census "\n"]
close $census_file
report_line "census of [llength $census] ports and slice buses in $out/flat_${mode}_${corner}_census.txt"

if {$misses} {
  report_line "FAIL, $misses misses"
  exit 1
}
report_line "pass"
