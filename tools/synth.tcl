set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay one for one with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# units stay as groups of cells so that they can be counted and found in layout; with "*" every
# module is a group and logic still moves across the borders, which loses time at the top's
# eight port variants, so the top keeps only its first level
if {$::env(SYNTH_UNITS) eq "*"} {
  set_keep_hierarchy -all -across
} else {
  set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}
set_thread_count $threads

set blackbox {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackbox -blackbox $module
}
read_rtl -top $top {*}$blackbox {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist -flat -paths $::env(SYNTH_NETLIST)

report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_estimate > $out/estimate.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# cells by unit, from the first level of the instance path
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
array set count {}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  set reference [get_property $cell ref_name]
  set kind logic
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || $reference in $::env(SYNTH_BLACKBOX)} {
    set kind macro
  } elseif {[dict exists $registers $name]} {
    set kind register
  } elseif {[get_property $cell is_buffer] || [string match sg13g2_tie* $reference]} {
    set kind buffer
  }
  set area [get_property $cell area]
  if {$area eq ""} { set area 0 }
  foreach key [list $unit total] {
    if {$key ni $units} { lappend units $key }
    foreach field [list cells $kind] { incr count($key,$field) }
    set count($key,area) [expr {([info exists count($key,area)] ? $count($key,area) : 0) + $area}]
  }
}
set report [open $out/units.tsv w]
puts $report "unit\tcells\tregisters\tbuffers_ties\tmacros\tarea_um2"
foreach unit [concat [lsort [lsearch -all -inline -not $units total]] total] {
  set line [list $unit]
  foreach field {cells register buffer macro} {
    lappend line [expr {[info exists count($unit,$field)] ? $count($unit,$field) : 0}]
  }
  lappend line [format %.1f $count($unit,area)]
  puts $report [join $line \t]
}
close $report
