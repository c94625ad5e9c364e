# SCAN CHAINS BY CLOCK LEAF
# Once the tree is built, each chain keeps its flops and its way out and back
# along its band, but is stitched again so that neighbours in the chain share
# a leaf net of the tree wherever they can. Within a leaf the clock path is
# common and the link QN to SI meets hold by itself. Between leaves it meets
# hold only by the skew and OCV of two branches, and needs a hold buffer.
# The new order replaces RESULTS_DIR/scan_chains.txt.
set block [ord::get_db_block]

# CHAINS AS STITCHED
# Each chain is traced from its scan-in buffer, QN to SI, through any buffer
# that placement put on the way.
proc ::scan_next_pin {net} {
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
      if {[string match BUF* $master] && ![string match scan_out_buffer_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chains {}
set inputs {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_buffer [[lindex [$port_net getITerms] 0] getInst]
  if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$in_buffer getMaster] getName]]} {
    error "scan_reorder.tcl: scan_in\[$chain\] has no buffer"
  }
  set net [[$in_buffer findITerm Y] getNet]
  dict set inputs $chain $net
  set flops {}
  while {[set pin [::scan_next_pin $net]] ne ""} {
    lappend flops [$pin getInst]
    set net [[[$pin getInst] findITerm QN] getNet]
  }
  dict set chains $chain $flops
}
set traced [tcl::mathop::+ {*}[lmap flops [dict values $chains] { llength $flops }]]
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
if {$traced != $scan_flops} {
  error "scan_reorder.tcl: $traced flops traced in the chains, $scan_flops scan flops placed"
}

proc ::scan_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Groups the flops of one half band by leaf net, orders the groups by their
# mean x and each group by x, in the given direction.
proc ::scan_half_order {flops direction} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [::scan_leaf $inst] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend keyed [list [expr {$sum / double([llength $members])}] $members]
  }
  set order {}
  foreach group [lsort -real -$direction -index 0 $keyed] {
    set located [lmap inst [lindex $group 1] { list $inst [lindex [$inst getLocation] 0] }]
    foreach entry [lsort -integer -$direction -index 1 $located] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# A buffer left without loads after the chain is taken apart goes too.
proc ::scan_drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
      ::scan_drop_unloaded $input_net
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set links_before 0
set links_after 0
dict for {chain flops} $chains {
  # The scan-in buffer feeds the first flop, and the last flop feeds the
  # scan-out buffer.
  set in_net [dict get $inputs $chain]
  set out_net [[[$block findBTerm "scan_out\[$chain\]"] getNet] getName]
  set out_buffer ""
  foreach iterm [[$block findNet $out_net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_reorder.tcl: scan_out\[$chain\] has no buffer"
  }

  # NEW ORDER
  set located [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] }]
  set by_height [lmap entry [lsort -integer -index 1 $located] { lindex $entry 0 }]
  set middle [expr {[llength $by_height] / 2}]
  set order [concat \
    [::scan_half_order [lrange $by_height $middle end] decreasing] \
    [::scan_half_order [lrange $by_height 0 [expr {$middle - 1}]] increasing]]

  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[::scan_leaf [lindex $flops $index]] ne [::scan_leaf [lindex $flops $index-1]]} {
      incr links_before
    }
    if {[::scan_leaf [lindex $order $index]] ne [::scan_leaf [lindex $order $index-1]]} {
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
  set out_input [$out_buffer findITerm A]
  dict set old_nets [[$out_input getNet] getName] 1
  $out_input disconnect
  foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      ::scan_drop_unloaded $net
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
puts "scan_reorder.tcl: links between clock leaves from $links_before to $links_after"
