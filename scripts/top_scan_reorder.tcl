# SCAN CHAINS OF THE TOP BY CLOCK LEAF
# Once the tree is built, each chain keeps its flops but is stitched again so
# that neighbours in the chain share a leaf net of the tree wherever they can.
# Within a leaf the clock path is common and the link QN to SI meets hold by
# itself. Between leaves it meets hold only by the skew and OCV of two
# branches, and needs hold buffers. The leaves follow each other in the order
# in which the chain first met them, so the chain keeps its way along its
# strip. The new order replaces RESULTS_DIR/scan_chains.txt.
set block [ord::get_db_block]

# CHAINS AS STITCHED
# Each chain is traced from its scan-in or segment buffer, QN to SI, through
# any buffer that placement put on the way, to its scan-out buffer.
proc ::top_next_scan_pin {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# A buffer left without loads once the chain is taken apart goes too.
proc ::top_drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [regexp {^scan_(in|segment)_buffer_} [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
      ::top_drop_unloaded $input_net
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

proc ::top_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# The chains through the slices come first. Their top part starts at the
# buffer after the slice's scan_out pin.
set chains {}
for {set chain 0} {[$block findInst scan_segment_buffer_$chain] ne "NULL"} {incr chain} {
  lappend chains $chain
}
lappend chains {*}$::env(TOP_SCAN_CORE_CHAINS) {*}$::env(TOP_SCAN_FABRIC_CHAINS)
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set links_before 0
set links_after 0
foreach chain $chains {
  set in_buffer [$block findInst scan_in_buffer_$chain]
  if {$in_buffer eq "NULL"} {
    set in_buffer [$block findInst scan_segment_buffer_$chain]
  }
  if {$in_buffer eq "NULL"} {
    error "top_scan_reorder.tcl: chain $chain has no scan-in or segment buffer"
  }
  set in_net [[$in_buffer findITerm Y] getNet]
  set flops {}
  set net $in_net
  while {[set pin [::top_next_scan_pin $net]] ne "" && ![string match scan_out_buffer_* [[$pin getInst] getName]]} {
    lappend flops [$pin getInst]
    set net [[[$pin getInst] findITerm QN] getNet]
  }
  if {$pin eq ""} {
    error "top_scan_reorder.tcl: chain $chain ends on no scan-out buffer"
  }
  set out_input $pin

  # NEW ORDER
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [::top_leaf $inst] $inst
  }
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  set end [expr {[llength $order] - 1}]
  set swap $end
  while {$swap >= 0 && [string match *first_stage* [[lindex $order $swap] getName]]} {
    incr swap -1
  }
  if {$swap != $end} {
    set stage [lindex $order $end]
    set order [lreplace $order $end $end [lindex $order $swap]]
    set order [lreplace $order $swap $swap $stage]
  }
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[::top_leaf [lindex $flops $index]] ne [::top_leaf [lindex $flops $index-1]]} {
      incr links_before
    }
    if {[::top_leaf [lindex $order $index]] ne [::top_leaf [lindex $order $index-1]]} {
      incr links_after
    }
  }

  # UNSTITCH
  set old_nets {}
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne $in_net} {
      dict set old_nets [[$iterm getNet] getName] 1
    }
    $iterm disconnect
  }
  dict set old_nets [[$out_input getNet] getName] 1
  $out_input disconnect
  foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      ::top_drop_unloaded $net
    }
  }

  # STITCH
  set previous $in_net
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    puts $listing "$chain $position [$inst getName]"
    set previous [[$inst findITerm QN] getNet]
    incr position
  }
  $out_input connect $previous
}
close $listing
utl::info FLW 641 "Scan links between clock leaves: $links_before before, $links_after after."
