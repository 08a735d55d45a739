source flow/common/kit.tcl
source flow/fdb_top/settings.tcl

set layout [setting PICTURE_DEF $top_build/7_place.def]
set picture [setting PICTURE_PNG $top_build/7_place.png]

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_def $layout

# cells, banks and pins; the supply straps would cover everything
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
