source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/fdb_bank/settings.tcl

lassign [stage_files 2_floorplan.odb 3_scan_swap] input checkpoint
foreach file [kit_libraries slow {}] {
  read_liberty $file
}
read_db $input

# scan flops
set swapped [scan_swap $scan_flops scan_en]
puts "scan flops: $swapped"

# clock gates must open for shift
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm SCE] getNet]
    lassign [expr {$net eq "NULL" ? {"" 0} : [net_source $net]}] source inversions
    if {$source ne "scan_en" || $inversions % 2} {
      error "clock gate [$inst getName] has SCE off scan_en"
    }
    incr gates
  }
}
puts "clock gates on scan_en: $gates"

write_db $checkpoint
