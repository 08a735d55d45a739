source flow/common/kit.tcl
source flow/fdb_top/settings.tcl
source flow/fdb_top/queries.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_db $stage_input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [lmap name $bank_instances {$block findInst $name}]
lassign [band_extent] band_y0 band_y1
lassign [channel_extent [lindex $banks 0] [lindex $banks 1]] channel_x0 channel_x1
set die_x1 [microns [[$block getDieArea] xMax]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band grid
# The core spans the die, so the grid's TopMetal2 straps cross the banks too;
# TopMetal1 straps are cut over the banks, which use that layer.
define_pdn_grid -name band -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid band -layer Metal1 -width $rail_width -followpins

# TopMetal1 straps stand between the corridors and the channel, with a
# strap's width of clearance at each end of a stretch.
set width [dict get $band_strap width]
set pitch [dict get $band_strap pitch]
set stretches [list 0.0]
foreach column {0 1} {
  lassign [bank_corridor [lindex $banks $column] TopMetal1] x0 x1
  if {$column == 1} {
    lappend stretches $channel_x0 $channel_x1
  }
  lappend stretches $x0 $x1
}
lappend stretches $die_x1
foreach {x0 x1} $stretches {
  set pairs [expr {int(($x1 - $x0 - 2 * $width) / $pitch)}]
  if {$pairs < 1} {
    continue
  }
  add_pdn_stripe -grid band -layer TopMetal1 -width $width -pitch $pitch \
    -offset [expr {$x0 + $width}] -number_of_straps $pairs
  puts [format "TopMetal1 straps from x %.2f, %d pairs" [expr {$x0 + $width}] $pairs]
}

# One pair of TopMetal1 straps runs the whole height of the channels, the
# only place where the top has TopMetal1 across the banks' edges. It joins the
# TopMetal2 straps over the banks to the band's grid, which would otherwise
# stand apart from them.
set width [dict get $channel_strap width]
set margin [dict get $channel_strap margin]
add_pdn_stripe -grid band -layer TopMetal1 -width $width -pitch [expr {4 * ($channel_x1 - $channel_x0)}] \
  -spacing [expr {$channel_x1 - $channel_x0 - 2 * ($width + $margin)}] -offset [expr {$channel_x0 + $margin}] \
  -number_of_straps 1
puts [format "TopMetal1 straps in the channels at x %.2f and %.2f" [expr {$channel_x0 + $margin}] [expr {$channel_x1 - $margin - $width}]]

# Under the corridors, where the bus keeps TopMetal1, Metal4 straps take the
# rails' current and rise to TopMetal2 through via stacks. The rails alone
# dropped 66 mV across a corridor of 500 um.
set width [dict get $corridor_strap width]
set pitch [dict get $corridor_strap pitch]
foreach column {0 1} {
  lassign [bank_corridor [lindex $banks $column] TopMetal1] x0 x1
  set pairs [expr {int(($x1 - $x0) / $pitch)}]
  add_pdn_stripe -grid band -layer Metal4 -width $width -pitch $pitch \
    -offset [expr {($x0 + $x1 - ($pairs - 0.5) * $pitch) / 2}] -number_of_straps $pairs
  puts [format "Metal4 straps under the corridor from x %.2f to %.2f, %d pairs" $x0 $x1 $pairs]
}

# TopMetal2 straps start a quarter pitch up and end a margin short of the
# die's top edge. A strap that ended at the edge put the TopMetal1 enclosure
# of its vias over a bank's supply pin 0.22 um outside the die. Straps moved
# off this phase by 4.9 um took the bus over the south-east bank off its
# tracks (1,303 shorts on TopMetal1), since the router keeps TopMetal1 in
# step with the straps.
set width [dict get $die_strap width]
set pitch [dict get $die_strap pitch]
set die_height [microns [[$block getDieArea] dy]]
set offset [expr {$pitch / 4}]
set die_pairs [expr {int(($die_height - [dict get $die_strap edge] - $width / 2 - $offset - $pitch / 2) / $pitch) + 1}]
add_pdn_stripe -grid band -layer TopMetal2 -width $width -pitch $pitch -offset $offset -number_of_straps $die_pairs
puts [format "TopMetal2 straps from y %.2f, %d pairs" $offset $die_pairs]

add_pdn_connect -grid band -layers {Metal1 TopMetal1}
add_pdn_connect -grid band -layers {Metal1 Metal4}
add_pdn_connect -grid band -layers {Metal4 TopMetal2}
add_pdn_connect -grid band -layers {TopMetal1 TopMetal2}

# bank grid
# Each bank's supply pins are TopMetal1 straps; the die's TopMetal2 straps
# cross them and take vias only.
define_pdn_grid -name bank -macro -cells $bank_master -grid_over_boundary
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

pdngen

# The bus drops from TopMetal1 to the stations in the rows at the band's
# edges. The via stacks from Metal4 to TopMetal2 there would take its tracks,
# so they stop at Metal4; the straps keep their other stacks. The window
# reaches past the banks' edges, because a TopMetal2 strap that crosses the
# gap between the band and a bank put a row of stacks across the corridor
# there, and the bus then jogged over the bank around them.
set stack_reach [expr {round(5.0 * $dbu)}]
set cleared 0
foreach {station where} $stations {
  set rows {}
  foreach inst [$block getInsts] {
    if {[string match "${station}\[./\]*" [$inst getName]]} {
      lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  set y0 [tcl::mathfunc::min {*}$rows]
  set y1 [tcl::mathfunc::max {*}$rows]
  if {[dict get $where side] eq "north"} {
    set y1 [expr {round($band_y1 * $dbu) + $stack_reach}]
    foreach bank $banks {
      if {[[$bank getBBox] yMin] > $y0} {
        set y1 [expr {max($y1, [[$bank getBBox] yMin] + $stack_reach)}]
      }
    }
  } else {
    set y0 [expr {round($band_y0 * $dbu) - $stack_reach}]
    foreach bank $banks {
      if {[[$bank getBBox] yMax] < $y1} {
        set y0 [expr {min($y0, [[$bank getBBox] yMax] - $stack_reach)}]
      }
    }
  }
  foreach column {0 1} {
    lassign [bank_corridor [lindex $banks $column] TopMetal1] x0 x1
    set x0 [expr {round($x0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox xMax] < $x0 || [$sbox xMin] > $x1 || [$sbox yMax] < $y0 || [$sbox yMin] > $y1} {
            continue
          }
          if {[$sbox isVia]} {
            set layers [lmap box [$sbox getViaBoxes] {[$box getTechLayer] getName}]
          } elseif {[$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
            # the landing pads of the stacks
            set layers [list [[$sbox getTechLayer] getName]]
          } else {
            continue
          }
          if {[lsearch -exact $layers Metal5] >= 0 || [lsearch -exact $layers TopMetal1] >= 0} {
            odb::dbSBox_destroy $sbox
            incr cleared
          }
        }
      }
    }
  }
}
puts "supply vias and pads above Metal4 taken out of the station rows: $cleared"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_output
