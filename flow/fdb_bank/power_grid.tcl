source flow/common/kit.tcl
source flow/fdb_bank/settings.tcl

lassign [stage_files 3_scan_swap.odb 4_power_grid] input checkpoint
read_db $input

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps, the bank's supply pins, stand west and east of the
# corridor. Metal4 straps stand only under the corridor, where they join the
# rails to Metal5, which carries the current out to TopMetal1.
lassign $core_area core_x0 core_y0 core_x1 core_y1
lassign $corridor corridor_x0 corridor_x1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# each set is a VSS strap at its offset and a VDD strap half a pitch on;
# offsets run from the core's corner to a strap's middle.
set pitch [dict get $metal4_strap pitch]
add_pdn_stripe -grid core -layer Metal4 -width [dict get $metal4_strap width] -pitch $pitch \
  -offset [expr {$corridor_x0 - $core_x0 + $pitch / 4}] -number_of_straps [expr {int(($corridor_x1 - $corridor_x0) / $pitch)}]

# Metal5 straps run midway between two rails. One on a rail would leave that
# rail without a stack to TopMetal1 along the whole row.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer Metal5 -width [dict get $metal5_strap width] -pitch [dict get $metal5_strap pitch] \
  -offset [expr {$row_height / 2}]

# TopMetal1 sets fill each side of the corridor with the spare room split
# evenly at both ends.
set width [dict get $topmetal1_strap width]
set pitch [dict get $topmetal1_strap pitch]
foreach {from to} [list $core_x0 [expr {$corridor_x0 - $width}] [expr {$corridor_x1 + $width}] $core_x1] {
  set sets [expr {int(($to - $from - $pitch / 2 - $width) / $pitch) + 1}]
  set spare [expr {$to - $from - ($sets - 1) * $pitch - $pitch / 2 - $width}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch \
    -offset [expr {$from - $core_x0 + ($width + $spare) / 2}] \
    -number_of_straps $sets
}

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# the kit's SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 stripes, which
# the core grid's Metal5 straps cross.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

write_db $checkpoint
write_def [file rootname $checkpoint].def
write_abstract_lef $bank_lef
