# function unless a mode file says otherwise
if {![info exists sdc_mode]} {
  set sdc_mode func
}
set period [dict get {func 8.0 shift 40.0} $sdc_mode]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
if {$sdc_mode eq "func"} {
  # function: test bypasses and scan shift off
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # shift: reset bypasses on and every chain shifts
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# the hand-off's timing views are written without the driver, which names the slow library
if {![info exists ::env(SDC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west: receive streams
set receive [get_ports {rx_valid rx_data rx_last rx_error}]
set_input_delay {*}$outside -max 2.8 $receive
set_input_delay {*}$outside -min 0.0 $receive

# east: transmit streams and egress masks
set transmit [get_ports {tx_valid tx_data tx_last tx_error egress_valid egress_mask}]
set_output_delay {*}$outside -max 3.2 $transmit
set_output_delay {*}$outside -min 0.0 $transmit

# north and south: frame-buffer bus
set_input_delay {*}$outside -max 4.0 [get_ports {fbs_in fbn_in}]
set_input_delay {*}$outside -min 0.0 [get_ports {fbs_in fbn_in}]
set_output_delay {*}$outside -max 4.0 [get_ports {fbs_out fbn_out}]
set_output_delay {*}$outside -min 0.0 [get_ports {fbs_out fbn_out}]

# south: host streams
set host_inputs [get_ports {host_in_data host_in_valid host_in_last host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_data host_out_valid host_out_last}]
set_input_delay {*}$outside -max 3.6 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 3.6 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# south: test ports, a quarter of the period
set test_budget [expr {0.25 * $period}]
set test_inputs [get_ports {test_mode scan_en scan_bank_in scan_top_in}]
set test_outputs [get_ports {scan_bank0_out scan_bank1_out scan_bank2_out scan_bank3_out scan_top_out}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# south: reset
if {$sdc_mode eq "func"} {
  # rst_n is asynchronous at the pin and reaches only the first stage of fdb_reset_sync here,
  # so its wire is bounded and hold is not checked
  set_max_delay -ignore_clock_latency 4.0 -from [get_ports rst_n]
  # asynchronous pin, hold has no meaning
  set_false_path -hold -from [get_ports rst_n]
} else {
  # the tester drives rst_n with the clock in shift, through the bypasses to every register's reset
  set_input_delay {*}$outside -max $test_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
}
