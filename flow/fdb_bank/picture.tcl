source flow/common/kit.tcl
source flow/fdb_bank/settings.tcl

set layout [setting PICTURE_DEF $bank_build/7_place.def]
set picture [setting PICTURE_PNG $bank_build/7_place.png]

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef [kit_sram_lef $sram_master]
read_def $layout

# cells and macros over the supply straps, without the rails and vias
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
