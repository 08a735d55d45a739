source flow/common/kit.tcl
source flow/fdb_bank/settings.tcl

# typical corner, as the drop limit is read
set layout [setting STAGE_INPUT $bank_build/7_place.odb]
foreach file [kit_libraries typ $sram_master] {
  read_liberty $file
}
read_db $layout
read_sdc $bank_sdc
kit_wire_values
estimate_parasitics -placement
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
file mkdir $reports
report_power > $reports/ir_power.txt

# sources
# the top feeds every TopMetal1 pin strap, so each is a source along its length
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set sources $reports/ir_$net.sources
  set channel [open $sources w]
  set volts [expr {$net eq "VDD" ? $ir_supply : 0.0}]
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$box yMin] / double($dbu) + $ir_source_step / 2}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + $ir_source_step}]} {
        puts $channel [format "%.3f,%.3f,%.1f,%.2f" $x $y [expr {[$box getDX] / double($dbu) - 1.0}] $volts]
      }
    }
  }
  close $channel
  analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/ir_$net.csv
}
