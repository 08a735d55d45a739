source flow/common/kit.tcl
source flow/fdb_top/settings.tcl
source flow/fdb_top/queries.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_corner_libraries $corners
read_db $stage_input
set ::clock_tree_built 1
read_mode_scenes {func shift} $corners
kit_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "bus nets held to $bus_layer: [keep_bus_on_layer $bus_layer]"

# Port nets are held against timing repair (place.tcl), and the antenna
# repair leaves held nets alone: five ports on the south edge, whose wires
# climb to TopMetal1 on their way up the south channel to the buffer at the
# band's edge, kept ratios up to 9,232 against 200 on a buf_1's gate. The
# hold is lifted for each antenna repair, which adds diodes and bridges only.
proc repair_antennas_on_ports {master margin} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  repair_antennas $master -ratio_margin $margin
  foreach net $held {
    $net setDoNotTouch 1
  }
}

# Bank input budgets. A bank's timing view checks each input pin against the
# bank's own capture registers, where the payload pins have about 0.9 ns to
# spare, so the repair had left sg13g2_buf_1 cells driving 0.2 pF wires to
# them, and u_bank0's req_data[471] arrived 0.063 ns after its 5.4 ns budget.
# For the repair only, each request pin's check is tightened here by a
# maximum delay in function mode to what its budget leaves; sign-off's
# constraints carry none. The budget counts from the bank's mean clock
# arrival: the pin's clock arrival plus the view's insertion delay, the mean
# of its shortest and longest clock tree paths at the pin's slew. A maximum
# delay to a pin with a setup check moves the check's required time by the
# delay less the period, so each pin gets the period less the amount by
# which its budget is the earlier of the two. In flat timing the mean
# arrival inside the bank lay 0.19 ns later than the view's mean, which is
# left as margin. Reset and scan inputs keep 0.6 ns or more of their budgets
# in flat timing and are left to their own checks.
proc liberty_clock_tree_delay {file pin slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set delays {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "$file has no ${kind}_clock_tree_path table for pin $pin"
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp -start $table {index_1\("([^"]*)"\)} $text -> index]} {
      error "$file has no index for template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1} {
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set delay [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc hold_bank_inputs_to_budgets {budget_file ports} {
  source $budget_file
  set_mode func
  set period [get_property [get_clocks clk] period]
  set count 0
  set untimed 0
  foreach bank $::bank_instances {
    set clock_pin [get_pins $bank/clk]
    set insertion [liberty_clock_tree_delay $::bank_lib_slow clk [get_property $clock_pin slew_max]]
    set reference [expr {[get_property $clock_pin arrival_max_rise] + $insertion}]
    set tightest 0.0
    foreach {port budget} $bank_input_budgets {
      if {$port ni $ports} {
        continue
      }
      foreach pin [get_pins -quiet $bank/$port*] {
        if {![regexp "^$bank/$port\\\[\\d+\\\]\$|^$bank/$port\$" [get_full_name $pin]]} {
          continue
        }
        set slack [get_property $pin slack_max]
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {abs($slack) > 1e6 || abs($arrival) > 1e6} {
          # tied pins
          incr untimed
          continue
        }
        set earlier [expr {($slack + $arrival) - ($reference + $budget)}]
        if {$earlier > 0} {
          set_max_delay [expr {$period - $earlier}] -to $pin
          set tightest [expr {max($tightest, $earlier)}]
          incr count
        }
      }
    }
    puts [format "%s: clock arrival %.3f ns and insertion %.3f ns at the slow corner; checks tightened by up to %.3f ns" \
      $bank [get_property $clock_pin arrival_max_rise] $insertion $tightest]
  }
  puts "bank inputs held to their budgets: $count pins tightened, $untimed untimed"
  set_mode func
}

# global route, antennas on the top's own nets, and repair on its wires
global_route -congestion_report_file $reports/congestion_route.rpt -allow_congestion
estimate_parasitics -global_routing
hold_bank_inputs_to_budgets [setting BANK_BUDGETS $top_build/bank_budgets.tcl] \
  {req_valid req_op req_index req_mask req_data req_id}
repair_antennas_on_ports $antenna_master $antenna_ratio_margin
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
report_scenes "global route"

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 0

# Antennas on the detailed routes: the repair adds bridges or diodes where a
# routed piece still breaks the rule, and the router then routes the change.
set antenna_round 0
while {[set antenna_nets [check_antennas -report_file $reports/antenna_route_$antenna_round.rpt]] > 0} {
  puts "antenna round $antenna_round: $antenna_nets violations"
  if {$antenna_round >= $antenna_routed_rounds} {
    puts "antenna violations remain after $antenna_round rounds"
    break
  }
  repair_antennas_on_ports $antenna_master $antenna_ratio_margin
  check_placement
  detailed_route -output_drc $reports/route_drc.rpt -verbose 0
  incr antenna_round
}
filler_placement $filler_cells
global_connect
check_antennas -report_file $reports/antenna_route.rpt

# repair on extracted wires
# The management unit's host paths spread over a millimetre of the band and
# came out of routing with weak gates on long wires (0.18 ns of slack).
# The repair extracts with the slow corner's capacitance scale, which
# sign-off applies, so that the limits of slew and capacitance see the same
# wires; its own buffers had come out up to 307.6 fF against 300 fF.
set slow_rules [kit_scaled_rules slow $top_build/rules/slow.rules]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $slow_rules] \
  -design_args [list -case_ports -cap_margin $cap_margin -slew_margin $slew_margin]
extract_parasitics -for_timing {*}[kit_extract_args]
report_scenes routed
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $reports/endpoints_route.rpt

write_db $stage_output
