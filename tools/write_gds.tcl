read_db $::env(VIEW_INPUT)

# the SRAM layouts reference bit-cell kits that are drawn inside them
write_gds -tech $::env(GDS_TECH) -cells $::env(GDS_CELLS) -allow_empty {RM_IHPSG13_1P_BITKIT_16x2_.*} $::env(VIEW_GDS)
