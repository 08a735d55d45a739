set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit_cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef

proc kit_sram_lef {name} {
  return $::kit_root/sg13g2_sram/lef/$name.lef
}

# The SRAMs' fast corner is characterized at -55 C, the cells' at -40 C.
proc kit_libraries {corner macros} {
  set cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set srams {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  set files [list $::kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cells $corner].lib]
  foreach macro $macros {
    lappend files $::kit_root/sg13g2_sram/lib/${macro}_[dict get $srams $corner].lib
  }
  return $files
}

# tracks on the cells' grid: the kit's defaults put Metal1 to Metal5 off the pins
proc kit_make_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc kit_wire_values {} {
  source $::kit_platform/setRC.tcl
}

# opens a checkpoint for timing at the slow corner.
proc kit_open {checkpoint sdc macros} {
  foreach file [kit_libraries slow $macros] {
    read_liberty $file
  }
  read_db $checkpoint
  read_sdc $sdc
  kit_wire_values
}
