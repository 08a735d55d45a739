source flow/common/kit.tcl
source flow/common/floorplan.tcl
source flow/fdb_bank/settings.tcl

lassign [stage_files 4_power_grid.odb 5_global_place] input checkpoint
kit_open $input $bank_sdc $sram_master
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# read-data capture registers
# read data arrives late in the cycle, so each capture register is put in
# the rows in front of its A_DOUT pin and held there while the rest is
# placed, two rows deep because the pins stand closer than a scan flop is
# wide. A read-data bit without a register on its net stops the stage.
set block [ord::get_db_block]
set dbu [block_dbu]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_y0 [[$block getCoreArea] yMin]
set halo [expr {round($macro_halo * $dbu)}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set captured 0
set missing {}
foreach sram [insts_of_master $sram_master] {
  set box [$sram getBBox]
  set side [macro_pin_side $sram]
  if {$side ni {south north}} {
    error "[$sram getName] has its pins on the $side edge"
  }
  if {$side eq "south"} {
    set first [expr {($core_y0 + (([$box yMin] - $halo - $core_y0) / $row_height) * $row_height) - $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first [expr {$core_y0 + (([$box yMax] + $halo - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  }
  set taken {}
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flop ""
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set flop [$load getInst]
      }
    }
    if {$flop eq ""} {
      lappend missing [$sram getName]/[[$iterm getMTerm] getName]
      continue
    }
    set width [[$flop getMaster] getWidth]
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set x [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
    for {set depth 0} {1} {incr depth} {
      set y [expr {$first + $depth * $step}]
      set free 1
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set free 0
        }
      }
      if {$free} {
        break
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $flop setOrient [dict get $row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr captured
  }
}
puts "capture registers placed: $captured"
if {[llength $missing] > 0} {
  error "no capture register on [llength $missing] read-data pins: [lrange $missing 0 3]"
}

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $checkpoint
