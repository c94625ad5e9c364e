# PIN ORDER
# Every pin sits on the spine edge (right in R0), in data-flow order from the
# top, with the clock at the middle. Mirroring about the spine leaves y alone,
# so pins on M4 and M6 tracks stay legal in R0 and MY.
set upper_groups {req_valid req_data req_credit ack_valid ack_data cfg_in}
set lower_groups {core_rst_n cfg_out mc_credit mc_valid mc_data cpl_credit cpl_valid cpl_data scan_en scan_in scan_out}

namespace eval ::slice_pins {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable edge_x [expr {[[$block getDieArea] xMax] / double($dbu)}]

  # M6 also carries the horizontal power straps (VDD and VSS side by side,
  # centred on the offset), so M6 signal pins keep 0.2 um clear of them.
  variable strap_pitch $::env(SLICE_M6_STRAP_PITCH)
  variable strap_start [expr {[[$block getCoreArea] yMin] / double($dbu) + $::env(SLICE_M6_STRAP_OFFSET) - $::env(SLICE_M6_STRAP_WIDTH) / 2.0}]
  variable strap_band [expr {2 * $::env(SLICE_M6_STRAP_WIDTH) + 0.096}]

  proc ports_of_group {name} {
    variable block
    set found {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend found [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
        lappend found [list $bit $port]
      }
    }
    if {![llength $found]} {
      error "pins.tcl: no port matches $name"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
  }

  proc on_track {layer y} {
    if {$layer eq "M4"} {
      return [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    }
    return [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
  }

  proc clear_of_straps {y} {
    variable strap_pitch
    variable strap_start
    variable strap_band
    set phase [expr {fmod($y - $strap_start, $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    return [expr {$phase > $strap_band + 0.2 && $phase < $strap_pitch - 0.2}]
  }

  proc place_on_edge {port layer y} {
    variable edge_x
    set y [on_track $layer $y]
    if {$layer eq "M6"} {
      set step 0
      while {![clear_of_straps $y]} {
        incr step
        set y [on_track M6 [expr {$y + ($step % 2 ? 1 : -1) * $step * 0.064}]]
      }
    }
    place_pin -pin_name $port -layer $layer -location [list $edge_x $y] -force_to_die_boundary
  }

  # Pins alternate between M4 and M6, spread evenly from one y to the other.
  proc place_run {groups from to} {
    set ports {}
    foreach name $groups {
      lappend ports {*}[ports_of_group $name]
    }
    set step [expr {($from - $to) / double([llength $ports])}]
    set index 0
    foreach port $ports {
      set layer [expr {$index % 2 ? "M6" : "M4"}]
      place_on_edge $port $layer [expr {$from - ($index + 0.5) * $step}]
      incr index
    }
  }
}

# CLOCK
set die_top [expr {[[$::slice_pins::block getDieArea] yMax] / double($::slice_pins::dbu)}]
set middle [expr {$die_top / 2.0}]
::slice_pins::place_on_edge core_clk M4 $middle

# INTERFACES
::slice_pins::place_run $upper_groups [expr {$die_top - 1.0}] [expr {$middle + 0.5}]
::slice_pins::place_run $lower_groups [expr {$middle - 0.5}] 1.0

# CHECK
foreach bterm [$::slice_pins::block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
