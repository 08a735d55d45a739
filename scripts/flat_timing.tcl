source $::env(FLAT_INPUTS)

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set results [open $::env(FLAT_RESULTS) w]

proc result {args} {
  puts $::results [join $args "\t"]
}

foreach file [dict get $libraries $corner] {
  read_liberty $file
}
read_verilog $bank_netlist
read_verilog $top_netlist

# the bank's port budgets, as its own constraints give them
link_design fdb_bank
set sdc_mode $mode
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $bank_sdc
write_sdc -digits 6 $::env(FLAT_RESULTS).bank.sdc
unset sdc_mode

# flat design: the top with four bank netlists; linking again drops the bank's constraints
link_design -hier fdb_top
read_sdc [dict get $top_sdc $mode]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(FLAT_CASE)]} {
  source $::env(FLAT_CASE)
  result note "case $::env(FLAT_CASE)"
}
# Each level's parasitics are scaled to the corner as sign-off scales its
# own: capacitance 1.12 times at the slow corner, 0.88 times at the fast one.
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
proc scaled_spef {spef name} {
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::capacitance_scale PF" text]} {
    error "$spef has no C_UNIT line of 1 PF"
  }
  set copy $::env(FLAT_RESULTS).$name.spef
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  result note "$name parasitics $spef, capacitance scaled by $::capacitance_scale"
  return $copy
}
if {$top_spef ne ""} {
  read_spef [scaled_spef $top_spef top]
}
if {$bank_spef ne ""} {
  set copy [scaled_spef $bank_spef bank]
  foreach bank $banks {
    read_spef -path $bank $copy
  }
}

# worst endpoints of each path group
set period [get_property [get_clocks clk] period]
result period $period
foreach {side flag} {setup max hold min} {
  if {$side eq "setup" && $corner ne "slow"} {
    continue
  }
  foreach path [find_timing_paths -path_delay $flag -group_path_count 5 -sort_by_slack] {
    result path $side [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
}

proc cell_level {cell} {
  set name [get_full_name $cell]
  if {[regexp {^(u_bank[0-9]+)/} $name -> bank]} {
    return $bank
  }
  return fdb_top
}

# early and late clock arrival at every register; clock gates and macros are no sinks
set clock_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  dict set clock_pins [get_full_name $cell] $pin
  result register [cell_level $cell] [get_full_name $cell] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

if {$mode eq "func"} {
  # registers on port paths: the top's functional ports, and both sides of each bank's pins
  set top_inputs [get_ports {rx_* fbs_in* fbn_in* host_in_* host_out_ready}]
  set top_outputs [get_ports {tx_* egress_* fbs_out* fbn_out* host_in_ready host_out_*}]
  foreach {group cells} [list \
      top_port [concat [get_fanout -from $top_inputs -endpoints_only -only_cells] \
                       [get_fanin -to $top_outputs -startpoints_only -only_cells]]] {
    foreach cell $cells {
      if {[dict exists $clock_pins [get_full_name $cell]]} {
        result port_register $group [get_full_name $cell]
      }
    }
  }
  foreach bank $banks {
    set inputs [get_pins -filter "direction == input" $bank/*]
    set outputs [get_pins -filter "direction == output" $bank/*]
    foreach {group cells} [list \
        bank_port [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                          [get_fanin -to $outputs -startpoints_only -only_cells]] \
        crossbar [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                         [get_fanout -from $outputs -endpoints_only -only_cells]]] {
      foreach cell $cells {
        if {[dict exists $clock_pins [get_full_name $cell]]} {
          result port_register $group [get_full_name $cell] $bank
        }
      }
    }
  }
}

# the top's view of each bank pin
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      result pin_input $bank [string range $name [string length $bank/] end] \
        [get_property $pin arrival_min] [get_property $pin arrival_max]
    } else {
      result pin_output $bank [string range $name [string length $bank/] end] \
        [get_property $pin required_min] [get_property $pin required_max]
    }
  }
}

# Reset assertion. The bank's reset and the ports' reset change only at clock
# edges, and as timed data they hold the SRAM enables low and choose the
# closing byte while the registers behind those pins are cleared. Their
# ordinary paths to these pins are timed, then each reset is held at 0 by
# case analysis to show that it alone decides the pins. The pass comes last
# and removes its case analysis, so no figure above depends on it.
if {$mode eq "func" && $corner eq "slow"} {
  set synchronizer [get_pins -of_objects [get_nets u_reset_sync.sync_second_q] -filter "direction == output"]
  if {[llength $synchronizer] != 1} {
    error "u_reset_sync.sync_second_q has [llength $synchronizer] drivers"
  }
  set reset_start [get_cells -of_objects $synchronizer]
  result reset_start [get_full_name $reset_start] [get_full_name $synchronizer]

  # groups: the enables of each bank's SRAMs, the transmit output registers of each port
  set sram_macro RM_IHPSG13_1P_512x64_c2_bm_bist
  set enables {}
  foreach bank $banks {
    set macros [get_cells -filter "ref_name == $sram_macro" $bank/*]
    set pins {}
    foreach macro $macros {
      foreach name {A_MEN A_WEN A_REN} {
        lappend pins {*}[get_pins -of_objects $macro -filter "lib_pin_name == $name"]
      }
    }
    result reset_group bank $bank [llength $macros] [llength $pins]
    dict set enables $bank $pins
  }
  set transmit {}
  foreach cell [all_registers -cells] {
    if {[regexp {^(u_port[0-9]+)\.u_output\.(tx_|egress_)} [get_full_name $cell] -> port]} {
      dict lappend transmit $port $cell
    }
  }
  set ports [lsort -dictionary [dict keys $transmit]]
  foreach port $ports {
    set cells [dict get $transmit $port]
    result reset_group port $port [llength $cells] [llength [get_pins -of_objects $cells -filter "lib_pin_name == D"]]
  }

  set bank_registers {}
  foreach cell [get_cells bank_reset_q*] {
    if {[regexp {^bank_reset_q\[([0-9]+)\]} [get_full_name $cell] -> index]} {
      dict set bank_registers u_bank$index $cell
    }
  }

  # ordinary setup from each reset register, the worst path to every pin
  set report $::env(FLAT_RESULTS).reset.rpt
  close [open $report w]
  proc reset_paths {group from pins} {
    set worst {}
    if {[llength $pins]} {
      foreach path [find_timing_paths -from $from -to $pins -path_delay max \
          -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
          dict set worst $pin $slack
        }
      }
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      result reset_path $group $name [expr {[dict exists $worst $name] ? [dict get $worst $name] : "none"}]
    }
    if {[dict size $worst]} {
      set file [open $::report a]
      puts $file $group
      close $file
      report_checks -from $from -to $pins -path_delay max -format full -fields {fanout} -digits 3 >> $::report
    }
  }
  foreach bank $banks {
    if {![dict exists $bank_registers $bank]} {
      result reset_register $bank none
      continue
    }
    set register [dict get $bank_registers $bank]
    result reset_register $bank [get_full_name $register]
    reset_paths $bank $register [dict get $enables $bank]
  }
  foreach port $ports {
    reset_paths $port $reset_start [get_pins -of_objects [dict get $transmit $port] -filter "lib_pin_name == D"]
  }

  # each bank's rst_n held at 0
  foreach bank $banks {
    set values {}
    foreach pin [dict get $enables $bank] {
      lappend values [sta::pin_sim_logic_value $pin]
    }
    set_case_analysis 0 [get_pins $bank/rst_n]
    foreach pin [dict get $enables $bank] value $values {
      result reset_held $bank [get_full_name $pin] $value [sta::pin_sim_logic_value $pin]
    }
    unset_case_analysis [get_pins $bank/rst_n]
  }

  # Startpoints come from the paths and from the fan-in, which stops at
  # constant pins and also finds startpoints without a clock. A fan-in that
  # ends at a D pin itself has found that pin constant.
  proc startpoint_name {object} {
    set cell [get_cells -quiet -of_objects $object]
    if {[llength $cell]} {
      return [get_full_name $cell]
    }
    return [get_full_name $object]
  }
  proc fanin_sources {pins} {
    set ends [lmap pin $pins {get_full_name $pin}]
    set sources {}
    foreach start [get_fanin -to $pins -startpoints_only] {
      if {[get_full_name $start] ni $ends} {
        dict set sources [startpoint_name $start] 1
      }
    }
    return [dict keys $sources]
  }
  set unheld {}
  foreach port $ports {
    set cells [dict get $transmit $port]
    set inside [lmap cell $cells {get_full_name $cell}]
    set outside 0
    foreach name [fanin_sources [get_pins -of_objects $cells -filter "lib_pin_name == D"]] {
      if {$name ni $inside} {
        incr outside
      }
    }
    dict set unheld $port $outside
  }

  # the ports' reset held at 0 at the synchronizer
  set_case_analysis 0 $synchronizer
  set path_limit 50
  set own_limit 8
  foreach port $ports {
    set cells [dict get $transmit $port]
    set inside [lmap cell $cells {get_full_name $cell}]
    set pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
    set sources [fanin_sources $pins]
    set paths [find_timing_paths -to $pins -path_delay max -unconstrained \
      -group_path_count [expr {$path_limit * [llength $pins]}] -endpoint_path_count $path_limit]
    set counts {}
    foreach path $paths {
      dict incr counts [get_full_name [get_property $path endpoint]]
      set name [startpoint_name [get_property $path startpoint]]
      if {$name ni $sources} {
        lappend sources $name
      }
    }
    set limited 0
    foreach count [dict values $counts] {
      if {$count >= $path_limit} {
        set limited 1
      }
    }

    # Reconvergent gates can leave a startpoint on a path to a D pin whose value
    # it can't change, which constant propagation alone does not see. So each
    # assignment of the port's own registers in the fan-in is set in turn, with
    # every other startpoint left unknown, and every D pin must then be constant.
    set outputs {}
    foreach cell $cells {
      if {[get_full_name $cell] in $sources} {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    set assignments 0
    set constant 0
    if {[llength $outputs] <= $own_limit} {
      set assignments [expr {1 << [llength $outputs]}]
      for {set value 0} {$value < $assignments} {incr value} {
        set bit 0
        foreach output $outputs {
          set_case_analysis [expr {($value >> $bit) & 1}] $output
          incr bit
        }
        set unknown 0
        foreach pin $pins {
          if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            incr unknown
          }
        }
        if {!$unknown} {
          incr constant
        }
      }
      if {[llength $outputs]} {
        unset_case_analysis $outputs
      }
    }
    result reset_closing $port [llength $pins] [llength $paths] $limited [dict get $unheld $port] \
      [llength $outputs] $assignments $constant
    foreach name $sources {
      result reset_source $port $name [expr {$name in $inside ? "inside" : "outside"}]
    }
  }
  unset_case_analysis $synchronizer
}

result end
close $results
