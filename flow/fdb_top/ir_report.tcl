source flow/common/kit.tcl
source flow/fdb_top/settings.tcl

# typical corner, as the drop limit is read
set layout [setting STAGE_INPUT $top_build/7_place.odb]
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_liberty [lindex [kit_libraries typ {}] 0]
read_liberty $bank_lib_slow
read_db $layout
read_sdc $top_sdc
kit_wire_values
estimate_parasitics -placement
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
file mkdir $reports
report_power > $reports/ir_power.txt

# sources
# The top is fed over its TopMetal2 pin straps, each a source along its
# length. The banks draw through the same straps, so their own drop is theirs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set sources $reports/ir_$net.sources
  set channel [open $sources w]
  set volts [expr {$net eq "VDD" ? $ir_supply : 0.0}]
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      for {set x [expr {[$box xMin] / double($dbu) + $ir_source_step / 2}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $ir_source_step}]} {
        puts $channel [format "%.3f,%.3f,%.1f,%.2f" $x $y [expr {[$box getDY] / double($dbu) - 1.0}] $volts]
      }
    }
  }
  close $channel
  analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/ir_$net.csv
}
