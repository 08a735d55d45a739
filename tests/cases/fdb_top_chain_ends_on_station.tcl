# scan_top_out[0] is moved to the output of a station register, as a chain
# that ended on a station would leave it: a bus wire then drives the scan
# pin. The top's floorplan check must fail on the top's chains.
set block [ord::get_db_block]
set station [$block findInst "u_station_south1.data_out\\\[0\\\]\$_DFF_P_"]
if {$station eq "NULL"} {
  error "no station register u_station_south1 bit 0"
}
set out [$block findBTerm "scan_top_out\[0\]"]
$out disconnect
$out connect [[$station findITerm Q] getNet]
