# LIBRARIES
# The placement estimate needs a linked timing network, so the slow corner is read with any extra
# views (the slice's at the top).
set platform $::env(PLATFORM_DIR)
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(RC_NETS_LIBS)]} {
  foreach file $::env(RC_NETS_LIBS) {
    read_liberty $file
  }
}

# DATABASE
read_db $::env(RC_NETS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  switch [$layer getType] {
    ROUTING { lappend metals [$layer getName] }
    CUT { lappend cuts [$layer getName] }
  }
}

proc unit_rc {metal_value cut_value} {
  foreach metal $::metals {
    set value [dict get $metal_value $metal]
    set_layer_rc -layer $metal -resistance $value -capacitance $value
  }
  foreach cut $::cuts {
    set_layer_rc -via $cut -resistance [dict get $cut_value $cut]
  }
  set_wire_rc -signal -resistance 1 -capacitance 1
  set_wire_rc -clock -resistance 1 -capacitance 1
}

proc values {names on} {
  set values [dict create]
  foreach name $names {
    dict set values $name [expr {$name eq $on || $on eq "all" ? 1 : 0}]
  }
  return $values
}

# GLOBAL ROUTES
# With RC_NETS_GLOBAL_DIR the database is a globally routed one, and the global-route estimate is
# written once a layer with 1 fF and 1 kOhm per um on that layer alone (LAYER.spef: length in um on
# it), once a cut layer with 1 kOhm on its vias alone (CUT.spef: via count as kOhm), and once with
# every layer at 1 (all.spef).
if {[info exists ::env(RC_NETS_GLOBAL_DIR)]} {
  set folder $::env(RC_NETS_GLOBAL_DIR)
  file mkdir $folder
  foreach metal [list {*}$metals all] {
    unit_rc [values $metals $metal] [values $cuts none]
    estimate_parasitics -global_routing -spef_file $folder/$metal.spef
  }
  foreach cut $cuts {
    unit_rc [values $metals none] [values $cuts $cut]
    estimate_parasitics -global_routing -spef_file $folder/$cut.spef
  }
  puts "rc_nets: global-route estimates of [llength $metals] layers and [llength $cuts] cut layers in $folder"
  exit
}

# NET TABLE
# One line a routed net: its kind, pin count, centre-line wire length by routing layer in um and via
# count by cut layer, from the database that RC_NETS_DB names, into RC_NETS_OUT. A via is counted on
# the cut layer just above its bottom metal.
set cut_above [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getUpperLayer] ne "NULL"} {
    dict set cut_above [$layer getName] [[$layer getUpperLayer] getName]
  }
}

set out [open $::env(RC_NETS_OUT) w]
puts $out [join [list net kind pins {*}$metals {*}$cuts] \t]

set shape [odb::dbShape]
set counts [dict create SIGNAL 0 CLOCK 0 unrouted 0]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict incr counts unrouted
    continue
  }
  set length [dict create]
  set vias [dict create]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      dict incr vias [dict get $cut_above $bottom]
    } else {
      dict incr length [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set row [list [$net getName] [string tolower $type] $pins]
  foreach metal $metals {
    lappend row [format %.4f [expr {([dict exists $length $metal] ? [dict get $length $metal] : 0) / double($dbu)}]]
  }
  foreach cut $cuts {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  puts $out [join $row \t]
  dict incr counts $type
}
close $out
puts [format "rc_nets: %d signal and %d clock nets written, %d without wires" \
  [dict get $counts SIGNAL] [dict get $counts CLOCK] [dict get $counts unrouted]]

# STEINER LENGTHS
# The placement estimate multiplies its Steiner trees by set_wire_rc. With 1 fF and 1 kOhm per um on
# every layer and no via resistance, each net's estimated capacitance in fF is its tree length in um,
# which RC_NETS_STEINER_SPEF receives.
unit_rc [values $metals all] [values $cuts none]
estimate_parasitics -placement -spef_file $::env(RC_NETS_STEINER_SPEF)
