source [file join [file dirname [info script]] routed_timing.tcl]
set kind $::env(HANDOFF_CHECK_KIND)
set sdc $::env(HANDOFF_CHECK_SDC)
set table $::env(HANDOFF_CHECK_TABLE)
set corner $corners
if {[llength $corner] != 1} {
  error "check_handoff_sdc.tcl: one corner a session, not $corners"
}

# CONSTRAINTS
# The project's SDC is read as sign-off reads it, with the mode named and the
# tree built, so that its helper resolves the reference pin at this corner
# alone. The hand-off SDC is read by itself.
if {$kind eq "project"} {
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    puts [format "check_handoff_sdc: %s %s %s project SDC: %s counts from %s, mean arrival %.2f ps" \
      $level $::env(HANDOFF_MODE) $corner [get_name $clock] [get_full_name [lindex $words 3]] \
      [mean_clock_arrival [get_name $clock]]]
  }
} elseif {$kind eq "handoff"} {
  read_sdc $sdc
} else {
  error "check_handoff_sdc.tcl: unknown kind $kind"
}

# PORT SLACK
# The slack at a port's pin is the worst of every path through it: from an
# input, to an output.
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
if {![llength $ports]} {
  error "check_handoff_sdc.tcl: no ports in $level"
}
set channel [open $table w]
puts $channel "port\tdirection\tsetup\thold"
foreach name $ports {
  set port [get_ports $name]
  set row [list $name [get_property $port direction]]
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {$slack eq ""} {
      lappend row INF
    } elseif {[string match -nocase *inf* $slack]} {
      lappend row [string toupper $slack]
    } else {
      lappend row [format %.3f $slack]
    }
  }
  puts $channel [join $row "\t"]
}
close $channel
puts [format "check_handoff_sdc: %s %s %s %s SDC: %d ports, worst setup %.1f ps, hold %.1f ps" \
  $level $::env(HANDOFF_MODE) $corner $kind [llength $ports] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
