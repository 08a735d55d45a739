source flow/common/kit.tcl
source flow/fdb_top/settings.tcl
source flow/fdb_top/queries.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_corner_libraries $corners
read_db $stage_input
read_mode_scenes func $corners
kit_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# root
# The clock comes up the south channel to one driver at the band's center,
# which the four bank clock pins, at the channel's corners, and the top's own
# tree share. The builder keeps that driver in the trunk and builds the rest
# from the pin, since it balances the branches behind the ports' clock gates
# only then; it adds a repeater where the channel meets the band.
set block [ord::get_db_block]
set banks [lmap name $bank_instances {$block findInst $name}]
lassign [band_extent] band_y0 band_y1
lassign [channel_extent [lindex $banks 2] [lindex $banks 3]] channel_x0 channel_x1
set center [list [expr {($channel_x0 + $channel_x1) / 2}] [expr {($band_y0 + $band_y1) / 2}]]
set root [insert_buffer -buffer_cell $clock_root_cell -net clk -location $center \
  -buffer_name clock_root -net_name clock_root]
detailed_placement
set_dont_touch $root

# tree
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells \
  -sink_clustering_size $clock_leaf_fanout -max_skew $clock_skew_max
set_propagated_clock [all_clocks]
detailed_placement
check_placement

# the trunk from the pin, cell by cell, to the first branching
set net [[$block findBTerm clk] getNet]
while {$net ne "NULL"} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    puts [format "clock trunk branches to %d loads at net %s" [llength $loads] [$net getName]]
    break
  }
  set inst [[lindex $loads 0] getInst]
  set box [$inst getBBox]
  puts [format "clock trunk %s (%s) at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]]]
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}

# The constraints read after the tree count port budgets from the tree's
# mean arrival. Shift mode joins here: scan data paths are timed only with
# scan_en high, so their hold is repaired under its constraints.
set ::clock_tree_built 1
read_mode_scenes {func shift} $corners
estimate_parasitics -placement
report_clock_skew > $reports/clock_skew_tree.rpt
report_clock_latency > $reports/clock_latency_tree.rpt
report_scenes tree

# repair in both modes
# Hold at the first stations rests on the clock's skew alone; delay cells
# go between the port buffer and the register, off the bus's leg.
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes repaired
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $reports/endpoints_tree.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/endpoints_tree.rpt

write_db $stage_output
