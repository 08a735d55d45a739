run,level,queue_depth,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,cell_area_um2,record
bank depth 3 placement,fdb_bank,3,7_place,0.671,0.000,,0,,400324,runs/fdb_bank_depth3_place.rst
bank depth 3 routed,fdb_bank,3,10_finish,0.263,0.000,0.103,1834,0,423505,runs/fdb_bank_depth3_route.rst
bank depth 3 sign-off timing,fdb_bank,3,signoff slack electrical clocks,0.129,0.000,0.105,,,423505,runs/fdb_bank_depth3_route.rst
bank depth 3 whole sign-off,fdb_bank,3,signoff all checks,0.129,0.000,0.105,,0,423505,runs/fdb_bank_depth3_route.rst
bank write age routed,fdb_bank,3,signoff slack electrical clocks,-0.170,-0.170,0.122,,0,,runs/fdb_bank_write_age.rst
top placed on the current netlist,fdb_top,3,7_place,1.007,0.000,0.257,,,,runs/fdb_top_place.rst
top routed on the current netlist,fdb_top,3,10_finish,1.155,0.000,0.039,,4561,,runs/fdb_top_route.rst
bank per-SRAM address row routed,fdb_bank,3,signoff slack electrical,-0.132,,0.134,,0,,runs/fdb_bank_address_row.rst
bank routed repair margin 0.40,fdb_bank,3,signoff all checks,0.129,0.000,0.128,,0,434939,runs/fdb_bank_address_row.rst
top corridor stacks cleared,fdb_top,3,10_finish,1.084,0.000,0.052,0,0,,runs/fdb_top_route.rst
top corridor stacks cleared sign-off timing,fdb_top,3,signoff slack electrical,0.862,0.000,0.084,,,,runs/fdb_top_route.rst
bank whole sign-off after cap margin 15,fdb_bank,3,signoff all checks,0.468,0.000,0.132,,0,433092,runs/signoff_bank.rst
top routed clean,fdb_top,3,10_finish,1.217,0.000,0.052,,0,,runs/fdb_top_route.rst
top sign-off slack electrical,fdb_top,3,signoff slack electrical,1.038,0.000,0.086,,0,,runs/fdb_top_route.rst
top antenna repair on detailed routes,fdb_top,3,signoff slack electrical antenna,1.038,0.000,0.086,,0,,runs/fdb_top_outline.rst
bank outline 1565.28 x 966.00,fdb_bank,3,signoff slack electrical antenna,0.493,0.000,0.124,,0,,runs/fdb_top_outline.rst
top 1.25:1 band 589.68 um,fdb_top,3,9_route,,,,,15,,runs/fdb_top_outline.rst
top 1.25:1 routed,fdb_top,3,10_finish,1.020,0.000,0.051,0,0,,runs/fdb_top_outline.rst
top 1.25:1 sign-off timing,fdb_top,3,signoff slack electrical antenna grid,0.784,0.000,0.092,,0,,runs/fdb_top_outline.rst
bank 1.25:1 whole sign-off,fdb_bank,3,signoff all checks,0.493,0.000,0.124,,0,433818,runs/signoff_bank.rst
top 1.25:1 whole sign-off (killed at 49 GB after 23 checks),fdb_top,3,signoff all checks,,,,,,,runs/signoff_top.rst
top 1.25:1 routing check,fdb_top,3,signoff routing,,,,,0,,runs/signoff_top.rst
bank grouped budgets whole sign-off,fdb_bank,3,signoff all checks,0.237,0.000,0.126,,0,432421,runs/signoff_bank.rst
top grouped budgets whole sign-off (power ir drc lvs levels errors),fdb_top,3,signoff all checks,0.806,0.000,0.098,,,1118760,runs/signoff_top.rst
top request pins held to bank budgets routed,fdb_top,3,10_finish,0.781,0.000,0.099,,0,,runs/fdb_bank_budgets.rst
top whole sign-off (killed for memory after 18 checks),fdb_top,3,signoff all checks,0.781,0.000,0.099,,,,runs/signoff_top.rst
bank whole sign-off rebuilt from clean (sign-off 1.6d),fdb_bank,3,signoff all checks,0.237,0.000,0.126,,0,432421,runs/signoff_bank.rst
top whole sign-off main DRC rules (15 checks passed in 4 h 4 min; stopped by the session's end),fdb_top,3,signoff all checks,0.781,0.000,0.099,,,,runs/signoff_top.rst
repairs layout routed (RTL of b0e695f),fdb_top,3,10_finish,0.692,0.000,0.100,,0,1132200,runs/repairs_layout.rst
bank whole sign-off on the repairs layout (bench did not compile in time),fdb_bank,3,signoff all checks,0.190,0.000,0.133,,0,435340,runs/signoff_bank.rst
top checks one at a time on the repairs layout,fdb_top,3,signoff single checks,0.692,0.000,0.100,,0,1132200,runs/signoff_top.rst
bank whole sign-off on the repairs layout with --record (bench of f1b6c72),fdb_bank,3,signoff all checks,0.190,0.000,0.133,,0,435340,runs/signoff_bank.rst
