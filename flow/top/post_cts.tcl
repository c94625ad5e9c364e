# SCAN CHAINS
source $::env(TOP_SCAN_REORDER_TCL)

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which only
# now exists, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# PARTITION INSERTION DELAY
# The partition's latency L at each corner is the mean clock arrival at its
# registers, from its clock pin, on its own routed layout. Its views give
# only the first and the last register, and the middle of those lies about
# 10 ps above the mean of a tree whose registers crowd at its early end.
proc ::top_tree_mean {corner} {
  set path $::env(TOP_SLICE_TREE_DIR)/slice_tree_$corner.txt
  if {![file exists $path]} {
    error "post_cts.tcl: no measure of the slice's tree at $path"
  }
  set channel [open $path]
  set values [read $channel]
  close $channel
  return [lindex $values 4]
}
set ::top_tree [dict create slow [::top_tree_mean slow] fast [::top_tree_mean fast]]
puts [format "post_cts.tcl: partition latency %.1f ps slow, %.1f ps fast" [dict get $::top_tree slow] [dict get $::top_tree fast]]

proc ::top_insertion {pin scene} {
  return [dict get $::top_tree $scene]
}

# ARRIVALS
# A pin's clock arrival is taken midway between its early and late arrival,
# as sign-off takes it at the registers.
proc ::top_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "post_cts.tcl: no core_clk arrival at [get_full_name $pin] in $scene:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc ::top_report_balance {label} {
  estimate_parasitics -placement
  foreach scene {slow fast} {
    set line [format "post_cts.tcl: %s, %s: hub registers %.1f ps, partitions' registers" $label $scene \
      [mean_clock_arrival core_clk $scene]]
    foreach index {0 1 2 3 4 5 6 7} {
      set pin [get_pins u_slice$index/core_clk]
      append line [format " %.1f" [expr {[::top_arrival $pin $scene] + [::top_insertion $pin $scene]}]]
    }
    puts $line
  }
}

::top_report_balance "tree as built"

# BALANCE
# Every partition's clock pin is padded until the partition's registers see
# the clock with the hub's, within half the smallest pad. Where a partition
# is already late, the hub's tap is padded first. Pads are delay cells ahead
# of a branch buffer or of the hub's tap. The hub's tree below its tap does
# not change, so its mean follows the tap's own arrival.
set pads {HB4xp67_ASAP7_75t_L 60.0 HB2xp67_ASAP7_75t_L 35.0 BUFx2_ASAP7_75t_L 14.0}
set pad_count 0

proc ::top_pad {block inst_name need pads_name count_name} {
  upvar $pads_name pads $count_name count
  set master ""
  dict for {name delay} $pads {
    if {$delay <= $need} {
      set master $name
      break
    }
  }
  if {$master eq ""} {
    set master [lindex [dict keys $pads] end]
  }
  set pin [get_pins $inst_name/A]
  set before [::top_arrival $pin slow]
  lassign [[$block findInst $inst_name] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  incr count
  insert_buffer -buffer_cell $master -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_pad_$count -net_name clock_pad_net_$count
  estimate_parasitics -placement
  set added [expr {[::top_arrival $pin slow] - $before}]
  dict set pads $master $added
  return $added
}

estimate_parasitics -placement
set hub [mean_clock_arrival core_clk slow]
set step [tcl::mathfunc::min {*}[dict values $pads]]
set latest 0.0
foreach index {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_slice$index/core_clk]
  set late [expr {[::top_arrival $pin slow] + [::top_insertion $pin slow] - $hub}]
  set latest [expr {max($latest, $late)}]
}
while {$latest > $step / 2} {
  set added [::top_pad $block clock_hub_tap $latest pads pad_count]
  set hub [expr {$hub + $added}]
  set latest [expr {$latest - $added}]
}
foreach index {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_slice$index/core_clk]
  for {set round 0} {$round < 40} {incr round} {
    set need [expr {$hub - [::top_arrival $pin slow] - [::top_insertion $pin slow]}]
    if {$need <= $step / 2} break
    ::top_pad $block clock_branch_$index $need pads pad_count
  }
}
puts "post_cts.tcl: $pad_count delay cells in the partitions' branches and the hub's tap"
::top_report_balance "balanced"

puts "post_cts.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "post_cts.tcl: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
::top_report_balance "after repair"
