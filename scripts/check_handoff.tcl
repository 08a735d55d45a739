source flow/common/kit.tcl

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set failures 0

proc judge {ok text} {
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc sorted_difference {a b} {
  set only {}
  foreach name $a {
    if {[lsearch -exact -sorted $b $name] < 0} {
      lappend only $name
    }
  }
  return $only
}

proc pin_summary {names} {
  if {[llength $names] > 4} {
    return "[join [lrange $names 0 3] { }] and [expr {[llength $names] - 4}] more"
  }
  return [join $names " "]
}

# the level's own pins, from its hand-off netlist; the top links its banks through the bank's abstract
read_lef $::kit_tech_lef
read_lef $::kit_cell_lef
read_lef [kit_sram_lef RM_IHPSG13_1P_512x64_c2_bm_bist]
if {$level ne "fdb_bank"} {
  read_lef $folder/fdb_bank.lef
}
read_verilog $folder/$level.v
link_design $level

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -unique $ports]
judge [expr {[llength $ports] > 0}] "$folder/$level.v: $level has [llength $ports] signal pins"

# abstract: one macro of the level's name with exactly these signal pins
set libs_before [[ord::get_db] getLibs]
read_lef -lib $folder/$level.lef
set masters {}
foreach lib [[ord::get_db] getLibs] {
  if {$lib in $libs_before} {
    continue
  }
  foreach master [$lib getMasters] {
    lappend masters $master
  }
}
set names [lmap master $masters {$master getName}]
judge [expr {$names eq [list $level]}] "$folder/$level.lef: macros {$names}, expected {$level}"
foreach master $masters {
  if {[$master getName] ne $level} {
    continue
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  set pins [lsort -unique $pins]
  set missing [sorted_difference $ports $pins]
  set extra [sorted_difference $pins $ports]
  judge [expr {$missing eq {} && $extra eq {}}] \
    "$folder/$level.lef: [llength $pins] signal pins, missing {[pin_summary $missing]}, extra {[pin_summary $extra]}"
}

# timing views: one library named after the level and corner, holding one cell of the level's name with these pins
foreach corner {slow typ fast} {
  set file $folder/${level}_$corner.lib
  set before [get_libs -quiet *]
  read_liberty $file
  set libraries {}
  foreach lib [get_libs *] {
    if {$lib ni $before} {
      lappend libraries $lib
    }
  }
  set names [lmap lib $libraries {get_name $lib}]
  judge [expr {$names eq [list ${level}_$corner]}] "$file: libraries {$names}, expected {${level}_$corner}"
  foreach lib $libraries {
    set cells [lmap cell [get_lib_cells [get_name $lib]/*] {get_name $cell}]
    judge [expr {$cells eq [list $level]}] "$file: cells {$cells}, expected {$level}"
    if {$cells ne [list $level]} {
      continue
    }
    set pins [lsort -unique [lmap pin [get_lib_pins [get_name $lib]/$level/*] {get_name $pin}]]
    set missing [sorted_difference $ports $pins]
    set extra [sorted_difference $pins $ports]
    judge [expr {$missing eq {} && $extra eq {}}] \
      "$file: [llength $pins] pins, missing {[pin_summary $missing]}, extra {[pin_summary $extra]}"
  }
}

if {$failures} {
  puts "HANDOFF FAIL: $level, $failures findings"
  exit 1
}
puts "HANDOFF PASS: $level"
