# MODE
# Sign-off names the mode. The layout flow names none and gets the functional
# clocks with scan_en left free, so that its hold repair covers the shift
# paths of the chains as well.
if {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}
if {$top_mode ni {func shift flow}} {
  error "tsd_top.sdc: unknown mode $top_mode"
}

# GRADE
# The speed grade's core clock period (flow/grades.mk). Sign-off gives it in each mode's vars, the flow in
# the environment.
if {[info exists ::TSD_CORE_PERIOD_PS]} {
  set core_period $::TSD_CORE_PERIOD_PS
} elseif {[info exists ::env(TSD_CORE_PERIOD_PS)] && $::env(TSD_CORE_PERIOD_PS) ne ""} {
  set core_period $::env(TSD_CORE_PERIOD_PS)
} else {
  error "tsd_top.sdc: the grade's setting TSD_CORE_PERIOD_PS is not given"
}

# CLOCKS
if {$top_mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name fab_clk -period 10000 [get_ports fab_clk]
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name fab_clk -period 2500 [get_ports fab_clk]
}
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SCAN ENABLE
# Scan enable is held low in func. In shift it switches with the clocks, so it
# is timed there like any input, into every scan flop's SE and every clock
# gate's TE of both domains (SCAN below).
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "flow"} {
  # Against the functional period the flow would size the scan_en tree for
  # nothing, since shift times its setup at 10 ns. Its hold stays timed.
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
# The mesh stop sits beside the notch, so its ports see 5 fF. Shift mode takes 10 fF on every port.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
if {$top_mode ne "shift"} {
  set_load 5 [get_ports {req0_credit req1_credit ack_credit mc0_valid mc0_data[*] mc1_valid mc1_data[*] cpl_valid cpl_data[*]}]
}

# PORT BUDGETS
if {$top_mode ne "shift"} {
  array set budget {request 410 core_in 470 multicast 470 core_out 530 ahb 1250}
} else {
  array set budget {request 3000 core_in 3000 multicast 3000 core_out 3000 ahb 3000}
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# request ports
set request_in [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$core -max $budget(request) $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max $budget(core_out) [get_ports {req0_credit req1_credit}]
set_output_delay {*}$core -min 0 [get_ports {req0_credit req1_credit}]

# acknowledgment port
set_input_delay {*}$core -max $budget(core_in) [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$core -max $budget(core_out) [get_ports ack_credit]
set_output_delay {*}$core -min 0 [get_ports ack_credit]

# multicast ports
set multicast_out [get_ports {mc0_valid mc0_data[*] mc1_valid mc1_data[*]}]
set_output_delay {*}$core -max $budget(multicast) $multicast_out
set_output_delay {*}$core -min 0 $multicast_out
set_input_delay {*}$core -max $budget(core_in) [get_ports {mc0_credit mc1_credit}]
set_input_delay {*}$core -min 0 [get_ports {mc0_credit mc1_credit}]

# completion port
set_output_delay {*}$core -max $budget(core_out) [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core -max $budget(core_in) [get_ports cpl_credit]
set_input_delay {*}$core -min 0 [get_ports cpl_credit]

# link ready
set_output_delay {*}$core -max $budget(core_out) [get_ports dir_ready]
set_output_delay {*}$core -min 0 [get_ports dir_ready]
set_input_delay {*}$core -max $budget(core_in) [get_ports mesh_ready]
set_input_delay {*}$core -min 0 [get_ports mesh_ready]

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max $budget(ahb) $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max $budget(ahb) $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan, chains 0 to 71 on the core clock and chain 72 on the fabric clock
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $budget(core_in) $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in

# The scan inputs of chains 0 to 63 run from the top edge straight to a slice pin, whose timing view asks
# less of them than the partition budget does. The flow alone times them 125 ps later, which holds the
# wire to the lower bands within the budget (Partition budgets, Scan inputs).
if {$top_mode eq "flow"} {
  set slice_scan_in {}
  for {set chain 0} {$chain < 64} {incr chain} {
    lappend slice_scan_in [get_ports "scan_in\[$chain\]"]
  }
  set_input_delay {*}$core -max [expr {$budget(core_in) + 125}] $slice_scan_in
}
set_output_delay {*}$core -max $budget(core_out) $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $budget(core_in) [get_ports {scan_in[72]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[72]}]
# scan_en also reaches chain 72 and the clock gates of the fabric domain, so it takes the same budget against
# fab_clk. Its arrival against one clock and capture by the other then pairs the clocks through the port,
# and those pairs are bounded at one shift period, since the tester holds scan_en for at least that long.
set_input_delay {*}$fabric -max $budget(core_in) -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] \
  -to [get_clocks fab_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -through [get_ports scan_en] \
  -to [get_clocks core_clk]
set_output_delay {*}$fabric -max $budget(core_out) [get_ports {scan_out[72]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[72]}]

# RESETS
# Both resets are asserted asynchronously outside and only reach the first stage of their synchronizers.
# Bound the wire to one core clock period, so that the synchronizer alone settles the level.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# The synchronizer's first stage samples an asynchronous level, so there is no hold relation to check.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
# The fabric reset also forces ahb_hreadyout high and ahb_hresp low through one gate each, as AHB-Lite
# asks during reset. The master samples them only once its own reset has taken effect, so that path gets
# half a fabric clock period of its own on top of the output budget, in place of the synchronizer's bound.
set_max_delay [expr {$budget(ahb) + 1250}] -ignore_clock_latency -from [get_ports fab_rst_n] \
  -to [get_ports {ahb_hreadyout ahb_hresp}]

# CLOCK CROSSINGS
# The AHB request and acknowledge, the reset state of each domain and the held address, data and read data
# cross between the asynchronous clocks. Each bit lands in a two-stage synchronizer or is held stable until
# a synchronized handshake bit has passed both stages. Bound every crossing wire to one core clock period,
# so that the held words have settled before the handshake bit that releases them can be seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The receiving clock has no phase relation to the sender, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
