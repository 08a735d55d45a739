source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/fdb_top/settings.tcl
source flow/fdb_top/queries.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_db $stage_input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [band_extent] band_y0 band_y1
set center_x [expr {[[$block getDieArea] xMax] / 2.0}]

# chains by location
# Each chain takes one slice of the band, the slices cut by x with equal
# counts. A chain starts and ends on the side of its slice nearer the die's
# center, where the scan pins come up the south channel: it snakes over an
# even number of horizontal strips from the band's north edge down.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [list {*}[inst_center $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set strips [expr {2 * max(1, round(($band_y1 - $band_y0) / (2.0 * $scan_strip_height)))}]
set strip_height [expr {($band_y1 - $band_y0) * $dbu / $strips}]
set lengths {}
with_touch_lifted {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set slice [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set slice_x0 [lindex $slice 0 0]
    set slice_x1 [lindex $slice end 0]
    set outward [expr {$center_x * $dbu > ($slice_x0 + $slice_x1) / 2.0 ? -1 : 1}]
    set keyed {}
    foreach flop $slice {
      lassign $flop x y inst
      set strip [expr {min($strips - 1, int(($band_y1 * $dbu - $y) / $strip_height))}]
      set along [expr {$strip % 2 ? -$outward * $x : $outward * $x}]
      lappend keyed [list $strip $along $inst]
    }
    set members [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]

    # no chain ends on a synchronizer's first stage
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![matches_any [[lindex $members $index] getName] $scan_chain_end_avoid]} {
        break
      }
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    set scan_in [$block findBTerm "scan_top_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_top_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_top_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      set previous [output_net $flop Q]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    sweep_driver $old
    lappend lengths [llength $members]
  }
}
puts "scan chains of the top: $lengths flops"

write_db $stage_output
