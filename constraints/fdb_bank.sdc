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

# crossbar budgets, out of the top's 8.0 ns cycles, one for each group of pins that the top's paths split;
# the arrivals are the worst of the four banks in flat timing of both routed levels (make targets-check)
# req_valid, req_op, req_index: the top's request register (0.5 ns clock to output), the crossbar's bank
# decode and buffered wire reached the bank within 2.8 to 3.4 ns at the slow corner as the layouts changed;
# 3.6 ns leaves 4.4 ns here
# req_mask, req_data, req_id: the payload is multiplexed from the eight ports after the bank decode and
# arrives within 5.2 ns; 5.4 ns leaves 2.6 ns to the queue's capture registers
# rsp_data, rsp_hit, rsp_error: combinational from the capture register; the top needs 3.6 ns for the
# wire and its parity and response registers; 4.0 ns leaves 3.8 ns for the tag compare and parity
# rsp_valid, rsp_requester, rsp_id: the top decodes the requester and enables the response register of
# the port, 5.4 to 5.7 ns with the wire as the layouts changed; 6.0 ns leaves 2.0 ns, in which these
# leave the capture register
# the response's hold: the top's response registers are clocked up to 0.15 ns after the bank's mean
# arrival, so the bank holds its outputs that much longer
# req_credit: registered here; the top's credit counters take 5.0 ns with the wire
set control [get_ports {req_valid req_op req_index}]
set_input_delay {*}$outside -max 3.6 $control
set_input_delay {*}$outside -min 0.0 $control
set payload [get_ports {req_mask req_data req_id}]
set_input_delay {*}$outside -max 5.4 $payload
set_input_delay {*}$outside -min 0.0 $payload

set response [get_ports {rsp_data rsp_hit rsp_error}]
set_output_delay {*}$outside -max 4.0 $response
set_output_delay {*}$outside -min -0.15 $response
set routing [get_ports {rsp_valid rsp_requester rsp_id}]
set_output_delay {*}$outside -max 6.0 $routing
set_output_delay {*}$outside -min -0.15 $routing

set_output_delay {*}$outside -max 5.0 [get_ports req_credit]
set_output_delay {*}$outside -min 0.0 [get_ports req_credit]

# reset and scan
# rst_n comes from the top's bank reset register in function, a quarter of the period; in test mode
# it comes from the pin, as does scan_en, and the top's own pin budget (a quarter) and the wire across
# the band take up to 31% of the shift period, so those two get 35% in shift
# the chains pass the top's pins (a quarter each) and the wire across the band, so scan_in and
# scan_out leave the bank a quarter of the period
set test_budget [expr {[dict get {func 0.25 shift 0.35} $sdc_mode] * $period}]
set chain_budget [expr {0.75 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max $chain_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max $chain_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
