# a crossbar pin moved to the north edge, the side away from the band. The
# floorplan check must fail on it (pins:crossbar_side).
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {req_data[0]} -layer Metal2 -force_to_die_boundary \
  -location [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
