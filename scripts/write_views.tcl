source flow/common/kit.tcl

# timing views need the corner's libraries before the database
if {[info exists ::env(VIEW_LIB)]} {
  set corner $::env(VIEW_CORNER)
  set suffix [dict get {slow SLOW typ TYPICAL fast FAST} $corner]
  read_liberty $::env(LIB_$suffix)
  read_liberty $::env(SRAM_LIB_$suffix)
  if {[info exists ::env(VIEW_MACROS)] && $::env(VIEW_MACROS)} {
    read_liberty $::env(BANK_LIB_$suffix)
  }
}
if {[info exists ::env(VIEW_MACROS)] && $::env(VIEW_MACROS)} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  read_lef $::env(BANK_LEF)
}
read_db $::env(VIEW_INPUT)

if {[info exists ::env(VIEW_DEF)]} {
  write_def $::env(VIEW_DEF)
}

# physical cells carry no logic
if {[info exists ::env(VIEW_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
}

# parasitics at the typical corner, unscaled; cut layers take the technology LEF's resistance
if {[info exists ::env(VIEW_SPEF)]} {
  kit_cut_resistance
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef $::env(VIEW_LEF)
}

if {[info exists ::env(VIEW_LIB)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  kit_wire_values

  # a placed bank gives estimates until it is routed
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    kit_corner_parasitics $corner $::env(VIEW_LIB).spef
  } else {
    puts "views of an unrouted layout: wire parasitics are estimates"
    estimate_parasitics -placement
  }
  set level [[ord::get_db_block] getName]
  write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEW_LIB)
}
