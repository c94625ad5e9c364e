# MODE
# Sign-off names the mode. The layout flow names none and gets the functional
# clock with scan_en left free, so that its hold repair covers the shift
# paths as well.
if {[info exists ::SIGNOFF_MODE]} {
  set slice_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set slice_mode $::env(SIGNOFF_MODE)
} else {
  set slice_mode flow
}
if {$slice_mode ni {func shift flow}} {
  error "tsd_slice.sdc: unknown mode $slice_mode"
}

# GRADE
# The speed grade's settings (flow/grades.mk): the core clock's period and the partition budgets in func.
# Sign-off gives them in each mode's vars, the flow in the environment.
proc grade_setting {name} {
  if {[info exists ::$name]} {
    return [set ::$name]
  } elseif {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  error "tsd_slice.sdc: the grade's setting $name is not given"
}

# CORE CLOCK
if {$slice_mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
  create_clock -name core_clk -period [grade_setting TSD_CORE_PERIOD_PS] [get_ports core_clk]
}
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# SCAN ENABLE
# Scan enable is held low in func. In shift it switches with the clock, so it
# is timed there like any input, into every scan flop's SE and every clock
# gate's TE.
if {$slice_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$slice_mode eq "flow" && ![info exists ::env(SLICE_VIEWS)]} {
  # Against the functional period the flow would buffer and upsize the
  # scan_en tree for nothing, since shift times its setup at 10 ns. Hold
  # stays timed, and the timing views keep the setup arcs for the top's
  # shift mode.
  set_false_path -setup -from [get_ports scan_en]
}

# BOUNDARY LOADS
set_load 10 [all_outputs]
if {![info exists ::env(SLICE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$slice_mode ne "shift"} {
  set input_outside [grade_setting TSD_SLICE_INPUT_PS]
  set scan_input_outside [grade_setting TSD_SLICE_SCAN_INPUT_PS]
  set output_outside [grade_setting TSD_SLICE_OUTPUT_PS]
} else {
  set input_outside 4000
  set scan_input_outside 4000
  set output_outside 4000
}
# scan_en comes from the top edge through the top's own tree, which the flow
# does not time for setup, so it takes 5.0 ns outside in shift and may
# change 200 ps before the mean clock arrival (Partition budgets, Scan shift).
set scan_enable_outside [expr {$slice_mode eq "shift" ? 5000 : $input_outside}]
set scan_enable_early -200

# request link
set_input_delay {*}$outside -max $input_outside [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max $output_outside [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# multicast link
set_output_delay {*}$outside -max $output_outside [get_ports {mc_valid mc_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mc_valid mc_data[*]}]
set_input_delay {*}$outside -max $input_outside [get_ports mc_credit]
set_input_delay {*}$outside -min 0 [get_ports mc_credit]

# acknowledgment link
set_input_delay {*}$outside -max $input_outside [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ack_valid ack_data[*]}]

# completion link
set_output_delay {*}$outside -max $output_outside [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max $input_outside [get_ports cpl_credit]
set_input_delay {*}$outside -min 0 [get_ports cpl_credit]

# configuration ring
set_input_delay {*}$outside -max $input_outside [get_ports {cfg_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_in[*]}]
set_output_delay {*}$outside -max $output_outside [get_ports {cfg_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_out[*]}]

# reset
set_input_delay {*}$outside -max $input_outside [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan
set_input_delay {*}$outside -max $scan_enable_outside [get_ports scan_en]
set_input_delay {*}$outside -min $scan_enable_early [get_ports scan_en]
set_input_delay {*}$outside -max $scan_input_outside [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
