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
  # function: scan shift off
  set_case_analysis 0 [get_ports scan_en]
} else {
  # shift: every chain shifts
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# timing views for the top are written without the driver, which names the slow library
if {![info exists ::env(SDC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar budgets, out of the top's 8.0 ns cycles
# req_*: the top's request register (0.5 ns clock to output) drives them through the crossbar's bank
# decode and up to 1.4 mm of buffered wire, 3.2 ns at the slow corner, leaving 4.6 ns for the queue capture
# rsp_*: combinational from the capture register; the top needs 4.0 ns for the wire to the farthest port,
# the requester decode and the response register's load enable, which leaves 3.8 ns for the tag compare and parity
# req_credit: registered here; the top's credit counters take 5.0 ns with the wire
set requests [get_ports {req_valid req_op req_index req_mask req_data req_id}]
set_input_delay {*}$outside -max 3.2 $requests
set_input_delay {*}$outside -min 0.0 $requests

set responses [get_ports {rsp_valid rsp_requester rsp_id rsp_data rsp_hit rsp_error}]
set_output_delay {*}$outside -max 4.0 $responses
set_output_delay {*}$outside -min 0.0 $responses

set_output_delay {*}$outside -max 5.0 [get_ports req_credit]
set_output_delay {*}$outside -min 0.0 [get_ports req_credit]

# reset and scan
# rst_n comes from the top's bank reset register in function and from the pin in test mode, and
# scan_en from the pin: a quarter of the period; the chains pass the top's pins (a quarter each)
# and the wire across the band, so scan_in and scan_out leave the bank a quarter of the period
set test_budget [expr {0.25 * $period}]
set chain_budget [expr {0.75 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $chain_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max $chain_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
