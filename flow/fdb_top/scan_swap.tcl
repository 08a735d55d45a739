source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/fdb_top/settings.tcl
source flow/fdb_top/queries.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_db $stage_input

# The stations and the bank reset registers are placed by the floorplan. The
# swap makes new instances, so their places are noted first and given back
# after it.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_flops [[$inst getMaster] getName]] && [$inst isPlaced]} {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

set swapped [with_touch_lifted {scan_swap $scan_flops scan_en}]

dict for {name place} $placed {
  lassign $place x y orientation status
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
puts "scan flops: $swapped, of them placed by the floorplan: [dict size $placed]"

# every register of the top is now a scan flop
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops are left without scan"
}

write_db $stage_output
