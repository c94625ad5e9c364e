set level $::env(RETIME_LEVEL)
set corner $::env(RETIME_CORNER)
set out $::env(RETIME_DIR)
set platform $::env(PLATFORM_DIR)
set scripts [file dirname [file normalize [info script]]]
if {$level ni {slice top flat}} {
  error "retime.tcl: unknown level $level"
}
if {$corner ni {slow fast}} {
  error "retime.tcl: unknown corner $corner"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1

proc input_file {path} {
  if {![file isfile $path]} {
    error "retime.tcl: missing $path"
  }
  return $path
}

set slice_sdc [input_file [expr {[info exists ::env(RETIME_SLICE_SDC)] ? $::env(RETIME_SLICE_SDC) : "$scripts/../constraints/tsd_slice.sdc"}]]
set top_sdc [input_file [expr {[info exists ::env(RETIME_TOP_SDC)] ? $::env(RETIME_TOP_SDC) : "$scripts/../constraints/tsd_top.sdc"}]]
set files {}
if {$level ne "top"} {
  set slice_results $::env(RETIME_SLICE_RESULTS)
  foreach name {6_final.v 6_final.spef} {
    dict set files slice_$name [input_file $slice_results/$name]
  }
}
if {$level ne "slice"} {
  set top_results $::env(RETIME_TOP_RESULTS)
  foreach name {6_final.v 6_final.spef} {
    dict set files top_$name [input_file $top_results/$name]
  }
}
if {$level eq "top"} {
  set views $::env(RETIME_SLICE_VIEWS)
  dict set files view_lef [input_file $views/tsd_slice.lef]
  dict set files view_lib [input_file $views/tsd_slice_$corner.lib]
}

# LIBRARIES
# LVT and SLVT at the corner. The SRAM has a typical view only.
set kit_corner [dict get {slow SS fast FF} $corner]
read_lef [input_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL} {
  read_lef [input_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [input_file $platform/lef/fakeram_256x64.lef]
if {$level eq "top"} {
  read_lef [dict get $files view_lef]
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
      error "retime.tcl: no $group $vt $kit_corner library in $platform/lib/NLDM"
    }
    foreach file $found {
      read_liberty $file
    }
  }
}
read_liberty [input_file $platform/lib/NLDM/fakeram_256x64.lib]
if {$level eq "top"} {
  read_liberty [dict get $files view_lib]
}

# NETLISTS AND PARASITICS
# Each level is linked from its routed netlist, since OpenROAD cannot read
# the schema of the router's databases. Flat links all eight slices from the
# slice's netlist, each with the slice's own parasitics.
switch $level {
  slice {
    read_verilog [dict get $files slice_6_final.v]
    link_design tsd_slice
    read_spef [dict get $files slice_6_final.spef]
  }
  top {
    read_verilog [dict get $files top_6_final.v]
    link_design tsd_top
    read_spef [dict get $files top_6_final.spef]
  }
  flat {
    read_verilog [dict get $files slice_6_final.v]
    read_verilog [dict get $files top_6_final.v]
    link_design -hier tsd_top
    read_spef [dict get $files top_6_final.spef]
    foreach index {0 1 2 3 4 5 6 7} {
      read_spef -path u_slice$index [dict get $files slice_6_final.spef]
    }
  }
}

# CONSTRAINTS
# The slice alone takes its own SDC with its boundary drivers and loads, so
# the views' variable must not be set here.
if {$level eq "slice"} {
  unset -nocomplain ::env(SLICE_VIEWS)
  read_sdc $slice_sdc
} else {
  read_sdc $top_sdc
}

# The SRAMs inside the slices keep the slice's 10% derate when timed flat.
if {$level eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}
set_propagated_clock [all_clocks]

# PARASITICS CHECK
# A partly annotated driver is a net that crosses a slice boundary and lost
# the part in the other level's SPEF, which makes the links between the
# levels fast. OpenROAD's own timer was seen to do that on every slice input
# when flat, so such a session fails.
file mkdir $out
report_parasitic_annotation > $out/${level}_$corner.annotation
set file [open $out/${level}_$corner.annotation]
set annotation [read $file]
close $file
puts -nonewline $annotation
if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "retime.tcl: no parasitic annotation report"
}
if {$partial > 0} {
  error "retime.tcl: $partial drivers are partly annotated ($level $corner)"
}

# FAILING ENDPOINTS
# Setup at the slow corner, hold at the fast one. The group is named as
# OpenSTA's report names it, from the kind of check.
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set stem $out/${level}_$corner

set worst_paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
if {[llength $worst_paths] == 0} {
  error "retime.tcl: nothing was timed ($level $corner)"
}
set worst_slack ""
foreach path_end $worst_paths {
  set slack [get_property $path_end slack]
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
  }
}
if {![string is double -strict $worst_slack] || abs($worst_slack) > 1e6} {
  error "retime.tcl: no finite $check slack ($level $corner: $worst_slack)"
}

proc path_group {path_end} {
  if {[$path_end is_gated_clock]} {
    return "gated clock"
  } elseif {[$path_end is_path_delay]} {
    return "path delay"
  } elseif {[$path_end check_role] in {recovery removal}} {
    return asynchronous
  }
  return [get_name [$path_end target_clk]]
}

set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
set rows {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  if {$slack >= 0} continue
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  foreach name [list $end_name $start_name] {
    if {[regexp {[,"]} $name]} {
      error "retime.tcl: pin name $name cannot be written to the CSV"
    }
  }
  # An endpoint in two groups is listed once, at its worst slack.
  if {[dict exists $rows $end_name] && [lindex [dict get $rows $end_name] 1] <= $slack} continue
  dict set rows $end_name [list $start_name $slack [path_group $path_end]]
  set pin_of($end_name) $end_pin
  set pin_of($start_name) $start_pin
}

set csv [open $stem.csv w]
puts $csv "level,corner,check,endpoint,startpoint,slack_ps,group"
set total 0.0
dict for {end_name row} $rows {
  lassign $row start_name slack group
  set total [expr {$total + $slack}]
  puts $csv [format "%s,%s,%s,%s,%s,%.3f,%s" $level $corner $check $end_name $start_name $slack $group]
}
close $csv

set summary [format "retime: %s %s %s worst %.1f ps, total %.1f ps, %d failing endpoints" \
  $level $corner $check $worst_slack $total [dict size $rows]]
puts $summary
set file [open $stem.summary w]
puts $file $summary
close $file

# WORST PATH OF EACH CLASS
# The classes are those of endpoint_classes.py, so both agree on every pin.
foreach old [glob -nocomplain $stem.*.rpt] {
  file delete $old
}
report_checks -path_delay $delay -digits 1 > $stem.worst.rpt
if {[dict size $rows]} {
  set worst [exec python3 $scripts/endpoint_classes.py --worst $stem.csv]
  foreach line [split $worst \n] {
    lassign [split $line \t] class start_name end_name
    set file_name [string map {" " _} $class]
    report_checks -path_delay $delay -from $pin_of($start_name) -to $pin_of($end_name) \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stem.$file_name.rpt
  }
}
