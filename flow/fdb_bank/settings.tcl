proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# input and output checkpoints of a stage, from make or else by stage name.
proc stage_files {previous current} {
  return [list [setting STAGE_INPUT $::bank_build/$previous] [setting STAGE_OUTPUT $::bank_build/$current.odb]]
}

set bank_build [setting BANK_BUILD build/fdb_bank]
set reports [setting REPORTS $bank_build/reports]
set bank_sdc [setting SDC constraints/fdb_bank.sdc]
set bank_lef $bank_build/fdb_bank.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# outline
# sized for 52% of the core by cells and macros: the synthesized bank at
# QUEUE_DEPTH 3 has 319,942 um2 of cells, and with the three SRAMs (450,307
# um2) that asks for a core of 1,481,249 um2. Its shape makes the top 1.25:1
# wide, since the top is two banks and a 40 um channel wide and two banks and
# the band high, and the band needs 590 um for the crossbar's wires: 252 rows
# (952.56 um) by 3,241 sites (1,555.68 um) give 1,481,879 um2, 52.0%.
set die_area {0 0 1565.28 966.00}
set core_area {4.80 7.56 1560.48 960.12}
set target_utilization 52

# macros
# one column on the west edge, from the north edge down: image0 with its pins
# to the south, the read-data channel, image1 with its pins to the north, and
# the table with its pins to the logic strip along the south edge.
set macro_column {
  u_image0 south
  u_image1 north
  u_table  south
}
set channel_height 70.0
set macro_gap 3.78
set macro_halo 5.0

# corridor
# TopMetal1 stays out of this stretch of x over the SRAM column, which the
# top's frame-buffer bus crosses.
set corridor {157.04 637.04}

# pins
# clock, reset and scan pins stand at the south-east corner, nearest the
# die's center, and the crossbar groups follow westwards in this order. The
# response group ends the row, nearest the SRAM column, since its path from
# the capture registers through the tag compare is the tighter budget.
set pin_order {requester0 requester1 requester2 requester3 requester4 requester5 requester6 requester7 requester8 response}
set pin_edge bottom
set pin_layers {Metal2 Metal4}
set pin_corner_x 1555.20
set pin_pitch 0.48
set pin_group_gap 2.88
set control_pitch 2.88
set requesters 9

# power grid
set rail_width 0.44
set metal4_strap {width 2.0 pitch 40.0}
set metal5_strap {width 2.0 pitch 22.68}
set topmetal1_strap {width 5.0 pitch 75.6}

# drop estimate
# The share of the IR-drop limit that the bank holds is 2% of the typical
# supply. Activity is a flat estimate until the workload gives one.
set ir_supply 1.2
set ir_activity 0.1
set ir_source_step 20.0

# placement and routing
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set place_density 0.60

# repairs keep this share of each capacitance limit and this setup slack in
# hand. Sign-off reads the slow corner's wires with 1.12 times the
# capacitance and found a repair buffer at 303 fF against 300 fF with 10%.
set cap_margin 15
set setup_margin 0.10
# On the routed bank of commit 435b63e the flow's unscaled extraction read
# +0.181 ns of setup and sign-off -0.132 ns: the repair on routed wires keeps
# that difference and the margin above in hand. With 0.40 ns the flow
# reached +0.432 ns and sign-off read +0.129 ns, but the bank's slow timing
# view, written from the flow's extraction scaled to the corner, asked a
# minimum period of 8.048 ns, so the margin was raised again.
set routed_setup_margin 0.60
set place_seed [setting PLACE_SEED 1]
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# routing
# Global routing keeps part of each layer back for what detailed routing
# needs around pins and vias, most on Metal2. No decap among the fillers,
# because decap cells break the kit's Metal1 rules.
set route_adjustment {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# clock tree and hold
# Registers on port paths must sit within 240 ps of the mean clock arrival,
# so the tree may not buy timing with more skew than that. The SRAM inputs
# ask up to 1.0 ns of hold at the slow corner, which the margin covers with
# room for routing.
set clock_max_skew 0.20
set clock_cluster 8
set hold_margin 0.10
set hold_buffer_percent 40

# scan
# chains follow a serpentine over bands of this height, and no chain may end
# on the first stage of a synchronizer.
set scan_chains 4
set scan_band 40.0
set scan_end_avoid {*sync*}
set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
