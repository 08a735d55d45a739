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

# Wire values for estimates. The estimates set each cut layer's resistance
# to a tenth of the technology LEF's; extraction of routed wires is to see the
# LEF's own, so they are put back.
proc kit_wire_values {} {
  source $::kit_platform/setRC.tcl
  kit_cut_resistance
}

proc kit_cut_resistance {} {
  set tech [ord::get_db_tech]
  set file [open $::kit_tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      END { set layer "" }
      RESISTANCE {
        if {$cut && $layer ne "" && [string is double -strict [lindex $words 1]]} {
          [$tech findLayer $layer] setResistance [lindex $words 1]
        }
      }
    }
  }
  close $file
}

# Sign-off extracts each corner's parasitics with the capacitance scaled:
# 1.12 times at the slow corner and 0.88 times at the fast one (the C_UNIT of
# the SPEF files that it writes). Timing views and parasitics for other tools
# are scaled exactly here. The repair on routed wires needs an extraction
# that judges every net, which takes no scale, so the levels keep a setup
# margin for it instead; the stages' reports are unscaled as well. On the
# routed bank, sign-off read 0.30 to 0.31 ns less setup slack than the flow's
# unscaled extraction, and 0.33 ns more than the extraction's own rough scale
# (-roughly 0.12), so the reports stay unscaled.
set kit_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# extraction for repair and reports
proc kit_extract_args {} {
  return [list -ext_model_file $::kit_platform/rcx_patterns.rules]
}

# A run-time copy of the extraction rules with the capacitance of every
# coupling and fringe entry scaled to a corner, for a repair that must see
# sign-off's slow wires; resistance tables stay as they are.
proc kit_scaled_rules {corner path} {
  set scale [dict get $::kit_capacitance_scale $corner]
  set source [open $::kit_platform/rcx_patterns.rules]
  set lines [split [read $source] "\n"]
  close $source
  set resistance 0
  set inside 0
  set scaled 0
  set out {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "Metal"} {
      set resistance [expr {[lsearch -exact $words RESOVER] >= 0}]
    } elseif {[lindex $words 0] eq "DIST"} {
      set inside 1
    } elseif {[lindex $words 0] eq "END"} {
      set inside 0
    } elseif {$inside && !$resistance} {
      if {[llength $words] != 4} {
        error "unread line in the extraction rules: $line"
      }
      lassign $words distance coupling fringe ohms
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $ohms]
      incr scaled
    }
    lappend out $line
  }
  if {$scaled == 0} {
    error "no capacitance entry found in the extraction rules"
  }
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  return $path
}

# extracts the routed wires and hands the timer one corner's parasitics,
# scaled as sign-off scales them; the SPEF stays at spef
proc kit_corner_parasitics {corner spef} {
  kit_cut_resistance
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $spef
  set scale [dict get $::kit_capacitance_scale $corner]
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "$spef has no C_UNIT line of 1 PF"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  read_spef $spef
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
