source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS
# Every command of the SDC must find its objects, and every endpoint must be
# timed, in the mode of this session.
set mode $::env(SIGNOFF_MODE)
tee -variable sdc_messages [list read_sdc $::env(SLICE_SDC)]
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults "sdc ($mode): $line"
  }
}
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "check_setup ($mode): $line"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre_y - 12) % 48 != 0} {
      lappend faults "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}
if {[llength $macros] != 8} {
  lappend faults "[llength $macros] macros, expected 8"
}

# PINS
# Every pin must be on the spine edge and on a track of its layer, which
# keeps it legal in both orientations.
set edge [[$block getDieArea] xMax]
set tracks {M4 {12 48} M6 {16 64}}
set signal_ports 0
set pin_shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_shapes
      set layer [[$box getTechLayer] getName]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![dict exists $tracks $layer]} {
        lappend faults "pin [$bterm getName] is on $layer"
      } elseif {($centre_y - [lindex [dict get $tracks $layer] 0]) % [lindex [dict get $tracks $layer] 1] != 0} {
        lappend faults "pin [$bterm getName] is off the $layer tracks"
      }
      if {[$box xMax] != $edge} {
        lappend faults "pin [$bterm getName] is not on the spine edge"
      }
    }
  }
}

if {$pin_shapes < $signal_ports} {
  lappend faults "$pin_shapes pin shapes for $signal_ports ports"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}

# VERDICT
foreach fault [lrange $faults 0 49] {
  puts "checks.tcl: $fault"
}
if {[llength $faults]} {
  puts "checks.tcl: fail, [llength $faults] faults"
} else {
  puts "checks.tcl: pass"
}
