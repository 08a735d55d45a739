source flow/common/kit.tcl
source flow/fdb_top/settings.tcl

set layout [setting PICTURE_DEF $top_build/7_place.def]
set picture [setting PICTURE_PNG $top_build/7_place.png]

read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $bank_lef
read_def $layout

# banks, pins and the band's placement density; at this width a cell is
# smaller than a pixel, and the supply straps would cover everything
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] $picture
