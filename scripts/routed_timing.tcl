# LIBRARIES
# One corner is read as sign-off reads it. With two, each is defined by name
# and takes its own files, the slice's Liberty view at the top included.
set level $::env(HANDOFF_LEVEL)
set corners $::env(HANDOFF_CORNERS)
set results $::env(HANDOFF_RESULTS)
set platform $::env(PLATFORM_DIR)
if {$level ni {tsd_top tsd_slice}} {
  error "routed_timing.tcl: unknown level $level"
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]
    }
  }
  lappend files $platform/lib/NLDM/fakeram_256x64.lib
  if {$level eq "tsd_top"} {
    lappend files $::env(HANDOFF_SLICE_VIEWS)/tsd_slice_$corner.lib
  }
  foreach file $files {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

# ROUTED DATABASE AND PARASITICS
read_db $results/6_final.odb
read_spef $results/6_final.spef
