source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/fdb_bank/settings.tcl

lassign [stage_files 5_global_place.odb 6_scan_stitch] input checkpoint
read_db $input

set lengths [scan_stitch scan_in scan_out $scan_chains $scan_band $scan_end_avoid]
puts "scan chain lengths: $lengths"

write_db $checkpoint
