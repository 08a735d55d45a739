set sdc_mode shift
source constraints/fdb_top.sdc
