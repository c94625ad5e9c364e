# ARGUMENTS
set top ""
set file_lists {}
set sdc ""
set netlist ""
set reports ""
set parameters {}
set blackboxes {}
set libs {}
set lefs {}
set dont_use {}
set threads 4
foreach {option value} $argv {
  switch -- $option {
    -top { set top $value }
    -f { lappend file_lists $value }
    -sdc { set sdc $value }
    -o { set netlist $value }
    -reports { set reports $value }
    -G { lappend parameters $value }
    -blackbox { lappend blackboxes $value }
    -lib { lappend libs $value }
    -lef { lappend lefs $value }
    -dont_use { set dont_use $value }
    -threads { set threads $value }
    default { error "synth.tcl: unknown option $option" }
  }
}
foreach name {top sdc netlist reports} {
  if {[set $name] eq ""} { error "synth.tcl: -$name is required" }
}

# SOURCES
set sources {}
foreach list_file $file_lists {
  set channel [open $list_file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
  }
  close $channel
}

# LIBRARIES
set_thread_count $threads
read_liberty {*}$libs
if {[llength $lefs]} {
  read_lef {*}$lefs
}
set_dont_use -quiet $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# DESIGN
set read_options [list -top $top]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# Registers keep their RTL names and polarity, so the layout can be proved
# register by register against the RTL and scan can be stitched by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize
file mkdir $reports
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
write_netlist $netlist

# CELL COUNTS
set macros [get_cells -filter is_macro]
set macro_names [lmap cell $macros { get_full_name $cell }]
set flops 0
foreach cell [all_registers -edge_triggered] {
  if {[get_full_name $cell] ni $macro_names} {
    incr flops
  }
}
set total [llength [get_cells *]]
set channel [open $reports/cell_counts.txt w]
puts $channel "logic [expr {$total - $flops - [llength $macros]}]"
puts $channel "flops $flops"
puts $channel "macros [llength $macros]"
puts $channel "total [expr {$total - [llength $macros]}]"
close $channel
