source [file join [file dirname [info script]] routed_timing.tcl]
set mode $::env(HANDOFF_MODE)
set project_sdc $::env(HANDOFF_SDC)
set out_file $::env(HANDOFF_OUT)
if {$mode ni {func shift}} {
  error "handoff_sdc.tcl: the hand-off has the modes func and shift, not $mode"
}
if {[llength $corners] != 1 || $corners ni {slow fast}} {
  error "handoff_sdc.tcl: one corner a file, slow or fast, not $corners"
}

# PROJECT CONSTRAINTS AT ONE CORNER
# Sign-off reads the SDC one corner at a time, and its helper picks another
# register at each corner. The timer's pessimism removal between that
# register and each port's register then moves port slacks by up to 13 ps, so
# one file a mode cannot match both corners, and each corner has its own.
# The hand-off keeps the slice's driving cell, which the views flow leaves out.
unset -nocomplain ::env(SLICE_VIEWS)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $project_sdc

# REFERENCE PINS
# The helper's own choice at this corner, with the pin's rising
# arrival (midway between early and late) and the mean of the sinks at each
# corner for the file's header.
proc rising_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff_sdc.tcl: no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2}
}

set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "handoff_sdc.tcl: no reference pin for $name, so the clock tree is not seen"
  }
  set pin [lindex $words 3]
  set rows {}
  foreach corner $corners {
    set scene [[lindex [sta::scenes] 0] name]
    lappend rows [list $corner [rising_arrival $pin $name $scene] [mean_clock_arrival $name]]
  }
  dict set references $name [list [get_full_name $pin] $rows]
}

# RECORDING
# The project's SDC is walked once more in an interpreter of its own, where
# each SDC command writes its line instead of running, object queries stand
# for their own text and at_mean_arrival gives the pin found above. The
# branches of the mode are taken as the sign-off session takes them, and a
# comment block goes out with the first line that follows it.
set recorder [interp create]
$recorder eval [list set ::SIGNOFF_MODE $mode]
$recorder eval {set ::clock_tree_built 1}
$recorder eval {rename source {}}

set objects {}
set lines {}
set pending_header ""
set pending_notes {}
set propagated 0

set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  group_path set_units
}
set object_commands {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks}

foreach command $sdc_commands {
  interp alias $recorder $command {} record_command $command
}
foreach command $object_commands {
  interp alias $recorder $command {} record_object $command
}
interp alias $recorder source {} record_source
interp alias $recorder at_mean_arrival {} record_reference
interp alias $recorder mean_clock_arrival {} refuse_mean

proc record_source {file} {
  if {[file normalize $file] ne "/opt/signoff/sdc.tcl"} {
    error "handoff_sdc.tcl: the project's SDC sources $file, which the hand-off cannot carry"
  }
}

proc refuse_mean {args} {
  error "handoff_sdc.tcl: mean_clock_arrival gives a number, and the hand-off names its reference pin instead"
}

proc record_object {command args} {
  lappend ::objects [list $command $args]
  return "@[expr {[llength $::objects] - 1}]@"
}

proc record_reference {clock} {
  if {![dict exists $::references $clock]} {
    error "handoff_sdc.tcl: at_mean_arrival $clock, a clock that the session does not know"
  }
  if {!$::propagated} {
    propagate_clocks
  }
  set token [record_object get_pins [lindex [dict get $::references $clock] 0]]
  list -clock $clock -reference_pin $token
}

# The helper propagates every clock once the tree is built, so the hand-off
# says so after the last clock line.
proc propagate_clocks {} {
  set ::propagated 1
  set at -1
  for {set index 0} {$index < [llength $::lines]} {incr index} {
    if {[regexp {^(create_clock|create_generated_clock|set_clock_)} [lindex $::lines $index]]} {
      set at $index
    }
  }
  if {$at < 0} {
    error "handoff_sdc.tcl: at_mean_arrival before any clock"
  }
  set ::lines [linsert $::lines [expr {$at + 1}] \
    "# The routed design has its clock tree, so the clocks are propagated." \
    "set_propagated_clock \[all_clocks\]"]
}

# WORDS
proc is_token {word} {
  regexp {^@[0-9]+@$} $word
}

proc quoted {word} {
  if {$word ne "" && [regexp {^[A-Za-z0-9_.*/:+-]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# A list of query results, as a loop builds it, becomes one query with all
# their names, and every bit of a bus becomes the bus pattern.
proc merged_names {command tokens} {
  set names {}
  foreach token $tokens {
    lassign [lindex $::objects [string trim $token @]] other words
    if {$other ne $command || [string match -* [lindex $words 0]]} {
      error "handoff_sdc.tcl: cannot join $other $words with other $command results"
    }
    lappend names {*}[join $words]
  }
  if {$command ne "get_ports"} {
    return $names
  }
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    }
  }
  set result {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      set all [lmap port [get_ports -quiet "$bus\[*\]"] { get_full_name $port }]
      if {[llength [lsort -unique [dict get $buses $bus]]] == [llength $all]} {
        if {"$bus\[*\]" ni $result} {
          lappend result "$bus\[*\]"
        }
        continue
      }
    }
    lappend result $name
  }
  return $result
}

proc object_text {command words} {
  if {![llength $words]} {
    return "\[$command\]"
  }
  if {[llength $words] == 1 && [llength [lindex $words 0]] > 1} {
    return "\[$command {[lindex $words 0]}\]"
  }
  return "\[$command [join [lmap word $words { quoted $word }]]\]"
}

proc argument_text {word} {
  if {[is_token $word]} {
    lassign [lindex $::objects [string trim $word @]] command words
    return [object_text $command $words]
  }
  if {![catch {llength $word} count] && $count > 1 && [llength [lsearch -all -inline -not -regexp $word {^@[0-9]+@$}]] == 0} {
    set command [lindex [lindex $::objects [string trim [lindex $word 0] @]] 0]
    return [object_text $command [list [merged_names $command $word]]]
  }
  if {[regexp {@[0-9]+@} $word]} {
    error "handoff_sdc.tcl: a query result inside the word '$word'"
  }
  quoted $word
}

# LINES
# Long commands are broken between an option with its value and the next,
# and a long name list between its names, with a backslash at each break.
proc wrapped {words} {
  set units {}
  foreach word $words {
    if {[llength $units] && [string match -* [lindex $units end]] && ![string match -* $word]
        && ![string match {*[ ]*} [lindex $units end]]} {
      lset units end "[lindex $units end] $word"
    } else {
      lappend units $word
    }
  }
  set limit 100
  set out {}
  set line ""
  foreach word $units {
    if {$line ne "" && [string length "$line $word"] > $limit} {
      lappend out "$line \\"
      set line "  "
    }
    if {[string length "$line$word"] > $limit && [regexp {^(\[[a-z_]+ \{)(.*)(\}\])$} $word -> open names close]} {
      append line $open
      foreach name $names {
        if {[string length "$line $name"] > $limit} {
          lappend out "[string trimright $line] \\"
          set line "    "
        }
        append line "$name "
      }
      set line "[string trimright $line]$close"
      continue
    }
    if {[string trim $line] eq ""} {
      append line $word
    } else {
      append line " $word"
    }
  }
  lappend out $line
  join $out "\n"
}

proc emit {text} {
  if {$::pending_header ne "" || [llength $::pending_notes]} {
    lappend ::lines ""
    if {$::pending_header ne ""} {
      lappend ::lines $::pending_header
    }
    lappend ::lines {*}$::pending_notes
    set ::pending_header ""
    set ::pending_notes {}
  }
  lappend ::lines $text
}

proc record_command {command args} {
  if {$command eq "set_driving_cell"} {
    lappend ::pending_notes \
      "# A timing model must be written without this line, as the views flow does, or the driving cell" \
      "# is counted into every arc."
  }
  emit [wrapped [concat $command [lmap word $args { argument_text $word }]]]
}

# WALK
proc is_header {line} {
  regexp {^# [A-Z][A-Z0-9 ,/-]*[A-Z0-9]$} $line
}

proc taken_branch {words} {
  set words [lrange $words 1 end]
  while {[llength $words]} {
    set condition [lindex $words 0]
    set words [lrange $words 1 end]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    set body [lindex $words 0]
    set words [lrange $words 1 end]
    if {[$::recorder eval [list expr $condition]]} {
      return $body
    }
    set key [lindex $words 0]
    set words [lrange $words 1 end]
    if {$key eq "else"} {
      return [lindex $words 0]
    }
    if {$key ne "elseif"} {
      return ""
    }
  }
  return ""
}

proc run_command {command comments} {
  foreach line $comments {
    if {[is_header $line]} {
      set ::pending_header $line
      set ::pending_notes {}
    } else {
      lappend ::pending_notes $line
    }
  }
  set words [split [string trim $command]]
  if {[lindex $words 0] ne "if"} {
    $::recorder eval $command
    return
  }
  # A branch that writes nothing takes its comments along.
  set before [llength $::lines]
  walk [taken_branch $command]
  if {[llength $::lines] == $before} {
    set ::pending_notes {}
  }
}

proc walk {script} {
  set command ""
  set comments {}
  foreach line [split $script "\n"] {
    set trimmed [string trim $line]
    if {$command eq ""} {
      if {$trimmed eq ""} {
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend comments $trimmed
        continue
      }
    }
    append command $line "\n"
    if {[info complete $command]} {
      run_command $command $comments
      set command ""
      set comments {}
    }
  }
  if {[string trim $command] ne ""} {
    error "handoff_sdc.tcl: incomplete command at the end of $::project_sdc"
  }
}

set channel [open $project_sdc]
set project_text [read $channel]
close $channel
walk $project_text
interp delete $recorder

# HEADER
set header [list \
  "# $level constraints for the $mode mode, as handed over" \
  "# Generated by scripts/handoff_sdc.tcl from constraints/[file tail $project_sdc] on the routed database" \
  "# $results/6_final.odb" \
  "# and its parasitics 6_final.spef. Times are in ps and capacitances in fF." \
  "#"]
if {$level eq "tsd_slice"} {
  lappend header \
    "# These are the partition budgets for checking any copy of the slice in place, in R0 or MY." \
    "#"
}
dict for {name reference} $references {
  lassign $reference pin rows
  lappend header \
    "# Port budgets on $name count from its arrival at the register clock pin" \
    "#   $pin" \
    "# the register nearest the mean arrival of all the tree's register sinks at this corner" \
    "# (rising edge, midway between early and late)." \
    "#   corner  pin arrival  mean of sinks  difference"
  foreach row $rows {
    lassign $row corner arrival mean
    lappend header [format "#   %-6s  %8.2f ps  %10.2f ps  %+7.2f ps" $corner $arrival $mean [expr {$arrival - $mean}]]
  }
  lappend header "#"
}
lappend header \
  "# The timer removes the clock pessimism that the reference pin shares with each port's register, so" \
  "# counting the same budget from another register near the mean can move a port's slack by several ps." \
  "# This file therefore holds for the $corners corner alone, and the other corner has its own."
lappend header "" "set_units -time ps -capacitance fF"

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel [join [concat $header $lines] "\n"]
close $channel
puts "handoff_sdc: wrote $out_file"
