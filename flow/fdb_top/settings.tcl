proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set top_build [setting TOP_BUILD build/fdb_top]
set stage_input [setting STAGE_INPUT ""]
set stage_output [setting STAGE_OUTPUT ""]
set reports [setting REPORTS $top_build/reports]
set top_netlist [setting NETLIST $top_build/1_synth.v]
set top_sdc [setting SDC constraints/fdb_top.sdc]
set bank_view_lef [setting BANK_LEF build/fdb_bank/views/fdb_bank.lef]
set bank_lib_slow [setting BANK_LIB_SLOW build/fdb_bank/views/fdb_bank_slow.lib]
set bank_lib_fast [setting BANK_LIB_FAST build/fdb_bank/views/fdb_bank_fast.lib]
set bank_master fdb_bank
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}

# outline
# The width is two banks and the channel between them. The band's height is
# the larger of what the crossbar's wires and the band's cells need. The
# global route counts 2,555 to 2,581 wires across the band's center line on
# Metal3 and Metal5 (0.42 um tracks), more than twice the 1,170 of the
# crossbar's own buses, since the mesh of ports, management unit and repair
# buffers crosses there too. A band of 601 um routed clean, where these
# wires take 90% of the tracks. At 92% (590 um) the router left shorts in the
# band's center and moved wires over the north-east bank onto the bus's
# TopMetal1 tracks. The cells, with their scan flops, fill at most 55% of the
# band at the floorplan.
set channel_width_max 40.0
set bank_clearance 1.0
set bank_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set bank_pin_margin 2.0
set crossbar_wires 2580
set crossbar_layers 2
set crossbar_track_pitch 0.42
set crossbar_fill 0.90
set band_utilization 0.55

# The south channel's wires turn into the band at its mouth, where the first
# routes left shorts among them and the clock trunk. Cells within the reach
# of the channel and the depth from the band's edge are held to this density.
set channel_mouth {reach 40.0 depth 40.0 density 40}

# pins
# Ports run north to south in the band, port 0 at the north. Edge pins
# alternate Metal3 and Metal5; the south channel stacks Metal2 and Metal4 on
# each track, and the clock takes TopMetal1 at the channel's center.
set ports 8
set edge_layers {Metal3 Metal5}
set edge_pitch 1.26
set channel_layers {Metal2 Metal4}
set channel_pitch 0.48
set clock_layer TopMetal1
set bus_layer TopMetal1
set bus_width 136

# The global router counts two TopMetal1 tracks (3.28 um) in each of its
# 7.2 um gcells and has no other layer over the banks, so a bus on every
# track overflows it. The bus is spread evenly over the corridor's gcells, at
# most two wires in each, which needs a corridor of 490 um; any more width
# leaves gcells with one wire, where the router has room to spare.
set bus_gcell 7.2
set bus_per_gcell 2

# Left free to take any layer, the global router moved bus wires sideways
# over a bank on layers that the bank blocks, where the detailed router then
# shorted them on TopMetal1 (35 shorts at 97% of the gcells). Held to
# TopMetal1 outside the stations' rows, the bus routed clean at 97%, in a
# corridor of 517 um. The limit is the densest that has routed clean.
set bus_gcell_fill_max 0.98

# stations
# The bits of a station share as many rows as keep neighbours in a row apart
# by the widest scan flop. The second station of each direction drives its
# leg to the pins through a port buffer, since every output port needs one,
# and the first station takes its leg through one too, so that hold repair
# stays off the leg; the second station's register is the stronger flop.
set station_drive {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set station_port_buffer sg13g2_buf_4
set stations {
  u_station_south0 {bus fbs_in  column west side north}
  u_station_south1 {bus fbs_out column west side south}
  u_station_north0 {bus fbn_in  column east side south}
  u_station_north1 {bus fbn_out column east side north}
}

# power grid
# TopMetal1 straps stand in the band outside the corridors, which the bus
# needs on TopMetal1, and Metal4 straps under them. TopMetal2 straps run
# across the whole die, over the banks' TopMetal1 supply pins.
set rail_width 0.44
set band_strap {width 4.0 pitch 75.6}
set corridor_strap {width 2.0 pitch 40.0}
set channel_strap {width 4.0 margin 2.0}
set die_strap {width 10.0 pitch 60.0 edge 5.0}

# placement and routing
set place_density 0.62
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# scan
set scan_chains 8
set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# A chain that ends on a station would drive the scan output from a bus wire,
# which repair may not buffer.
set scan_chain_end_avoid {u_reset_sync*sync_first_q* u_station_*}
set scan_strip_height 30.0

# antenna protection
set antenna_master sg13g2_antennanp

# The bank's abstract gives each input's gate area on the layer where its
# wire inside the bank first reaches a gate (mostly Metal4). The router's
# check then counts no gate below that layer, but sign-off's antenna check
# counts it on every layer, and found three bank inputs whose Metal2 piece
# reached its diode only through Metal4 (ratios 203 to 269 against 200).
# The top reads a copy of the abstract in which each gate area holds on
# every layer, so that its repair sees the nets as sign-off does.
proc antenna_abstract {source target} {
  set in [open $source]
  set text [read $in]
  close $in
  set count [regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;} $text {\1 ;} text]
  if {$count == 0} {
    error "the abstract $source gives no gate area on a layer"
  }
  file mkdir [file dirname $target]
  set out [open $target.tmp w]
  puts -nonewline $out $text
  close $out
  file rename -force $target.tmp $target
  return $target
}
set bank_lef [antenna_abstract $bank_view_lef $top_build/rules/fdb_bank_antenna.lef]

# corners
# Setup is repaired at the slow corner and hold at the slow and fast ones.
set corners {slow fast}

# clock tree
# The kit's fanout limit of 8 holds for the tree's leaves too.
set clock_root_cell sg13g2_buf_16
set clock_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_fanout 8
set clock_skew_max 0.15
set hold_margin 0.05

# The repair on routed wires keeps this setup margin for the difference
# between the flow's extraction and sign-off's (flow/common/kit.tcl); the top
# has had over 1 ns of routed setup slack, so it stays small.
set routed_setup_margin 0.10

# Sign-off reads the slow corner's wires with 1.12 times the capacitance, and
# found one repair buffer at 309 fF against the limit of 300 fF; repairs keep
# this share of each capacitance and slew limit in hand. Nets under the mode's
# case analysis (the scan enable's tree) are repaired too, since sign-off
# found nine scan enable pins at 3.2 ns of slew against 2.5 ns.
set cap_margin 15
set slew_margin 15
set port_buffer sg13g2_buf_2

# routing
# Fill cells only: the kit's decap cells break Metal1 spacing.
set antenna_ratio_margin 30
set antenna_routed_rounds 3
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# supply drop estimate
set ir_supply 1.2
set ir_activity 0.1
set ir_source_step 20.0
