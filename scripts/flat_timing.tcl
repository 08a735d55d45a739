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

result end
close $results
