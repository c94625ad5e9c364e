set level $::env(RC_LEVEL)
set corner $::env(RC_CORNER)
set results $::env(RC_RESULTS)
set platform $::env(PLATFORM_DIR)
set count [expr {[info exists ::env(RC_ENDPOINTS)] ? $::env(RC_ENDPOINTS) : 200}]
if {$level ni {tsd_slice tsd_top}} {
  error "rc_correlation.tcl: unknown level $level"
}
set check [dict get {slow setup fast hold} $corner]
set property [dict get {setup slack_max hold slack_min} $check]
set min_max [dict get {setup max hold min} $check]
set estimate [expr {[info exists ::env(RC_ESTIMATE)] ? $::env(RC_ESTIMATE) : "global_routing"}]
if {$estimate ni {global_routing placement}} {
  error "rc_correlation.tcl: RC_ESTIMATE is global_routing or placement, not $estimate"
}

# LIBRARIES
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "tsd_top"} {
  read_liberty $::env(RC_SLICE_VIEWS)/tsd_slice_$corner.lib
}

# PARASITICS
# The estimate annotates every routed net, and the SPEF must then cover as many with none in part, or
# it does not describe the netlist of 5_1_grt.
read_db $results/5_1_grt.odb
source $::env(RC_FILE)
estimate_parasitics -$estimate

proc annotation {} {
  with_output_to_variable text report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> none]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> part]} {
    error "rc_correlation.tcl: report_parasitic_annotation not understood:\n$text"
  }
  return [list $none $part]
}

lassign [annotation] estimate_none estimate_part
read_spef $::env(RC_SPEF)
lassign [annotation] spef_none spef_part
if {$spef_part > 0 || $spef_none > $estimate_none} {
  error "rc_correlation.tcl: $::env(RC_SPEF) does not fit 5_1_grt.odb: $spef_none drivers without parasitics\
    (the estimate left $estimate_none), $spef_part in part"
}

# CONSTRAINTS
# The SDC is read under the extraction, so at_mean_arrival picks the reference register as sign-off does,
# and both parasitics are timed against that one pin whatever the RC file.
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

proc slacks {pins} {
  set values [dict create]
  foreach pin $pins {
    set slack [get_property $pin $::property]
    if {$slack ne "" && $slack ne "INF" && $slack ne "-INF"} {
      dict set values [get_full_name $pin] $slack
    }
  }
  return $values
}

# Mesh inputs at the top: the worst path through each loaded input port.
set mesh {}
if {$level eq "tsd_top"} {
  foreach port [get_ports {req* ack* mc*_credit cpl_credit mesh_ready}] {
    if {[get_property $port direction] eq "input"} {
      lappend mesh $port
    }
  }
}

# SLACKS
set endpoints [sta::endpoints]
set extracted [slacks $endpoints]
set extracted_mesh [slacks $mesh]
set extracted_worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]

estimate_parasitics -$estimate
set estimated [slacks $endpoints]
set estimated_mesh [slacks $mesh]
set estimated_worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]

# TABLE
# Endpoints ranked by extracted slack; the error is the estimate less the extraction, in ps.
set ranked {}
dict for {pin slack} $extracted {
  if {[dict exists $estimated $pin]} {
    lappend ranked [list $pin $slack [dict get $estimated $pin]]
  }
}
set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]]
if {[llength $ranked] < $count} {
  error "rc_correlation.tcl: only [llength $ranked] endpoints timed by both, $count asked"
}

set lines [list [join {endpoint estimated extracted error} \t]]
set errors {}
foreach row $ranked {
  lassign $row pin real guess
  lappend errors [expr {$guess - $real}]
  lappend lines [format "%s\t%.2f\t%.2f\t%.2f" $pin $guess $real [expr {$guess - $real}]]
}
foreach line $lines {
  puts "rc_endpoint: $line"
}
if {[info exists ::env(RC_OUT)]} {
  set out [open $::env(RC_OUT) w]
  puts $out [join $lines \n]
  close $out
}

# SUMMARY
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set guesses [lmap row $ranked {lindex $row 2}]
set reals [lmap row $ranked {lindex $row 1}]
set guess_mean [mean $guesses]
set real_mean [mean $reals]
set products 0.0
set guess_spread 0.0
set real_spread 0.0
foreach guess $guesses real $reals {
  set products [expr {$products + ($guess - $guess_mean) * ($real - $real_mean)}]
  set guess_spread [expr {$guess_spread + ($guess - $guess_mean) ** 2}]
  set real_spread [expr {$real_spread + ($real - $real_mean) ** 2}]
}
set correlation [expr {$products / sqrt($guess_spread * $real_spread)}]
proc farthest {values} {
  set far 0.0
  foreach value $values {
    if {abs($value) > abs($far)} {
      set far $value
    }
  }
  return $far
}
set worst_error [farthest $errors]

set mesh_text "none"
if {[llength $mesh]} {
  set mesh_errors {}
  dict for {port slack} $extracted_mesh {
    if {[dict exists $estimated_mesh $port]} {
      lappend mesh_errors [expr {[dict get $estimated_mesh $port] - $slack}]
    }
  }
  if {![llength $mesh_errors]} {
    error "rc_correlation.tcl: no mesh input is timed"
  }
  set mesh_text [format "%.2f ps over %d ports, worst %.2f ps" [mean $mesh_errors] [llength $mesh_errors] \
    [farthest $mesh_errors]]
}

puts [format "rc_correlation: %s %s %s, %s by %s, %d endpoints: correlation %.4f, mean error %.2f ps, worst error %.2f ps, mesh inputs mean error %s" \
  $level $corner $check $::env(RC_FILE) $estimate $count $correlation [mean $errors] $worst_error $mesh_text]
puts [format "rc_correlation: worst %s slack estimated %.2f ps, extracted %.2f ps, %d endpoints" \
  $check $estimated_worst $extracted_worst [llength $endpoints]]
