include = "signoff/fdb_bank.limits.toml"
design = "designs/fdb_bank.json"

[files]
synth = "build/fdb_bank/1_synth.v"
def = "build/fdb_bank/10_finish.def"
gds = "build/fdb_bank/10_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdb_bank.shift.sdc"]

# the layout reads the kit's own LEF files, whose TopMetal1 pitch and via rules differ from the flow platform's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

# port budgets of the partition, out of the top's 8.0 ns cycle (constraints/fdb_bank.sdc gives the reasons)
# req_valid, req_op, req_index: 3.6 ns; req_mask, req_data, req_id: 5.4 ns
# rsp_data, rsp_hit, rsp_error: 4.0 ns; rsp_valid, rsp_requester, rsp_id: 6.0 ns; both held 0.15 ns
# req_credit: registered here; the top's credit counters take 5.0 ns with the wire
# rst_n: a quarter of the period in function; rst_n and scan_en in shift: 35%, the top's pin budget and the band
# scan_in and scan_out: the chains pass the top's pins (a quarter each) and the wire across the band,
# which leaves the bank a quarter of the period
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["req_valid", "req_op", "req_index"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["req_mask", "req_data", "req_id"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["rsp_data", "rsp_hit", "rsp_error"]
output_ns = [-0.15, 4.0]

[[timing.port]]
name = ["rsp_valid", "rsp_requester", "rsp_id"]
output_ns = [-0.15, 6.0]

[[timing.port]]
name = ["req_credit"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 75.0]

[timing]
max_fanout = 8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and scan_out is tied low in the RTL"
