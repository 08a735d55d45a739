include = "signoff/fdb_top.limits.toml"
design = "designs/fdb_top.json"
# the top holds four banks: every tool's time-out is three times its default
patience = 3

[vars]
bank_views = "build/fdb_bank/views"
# the bank's whole run; a run of some of its checks may stand in with -D bank_run=FOLDER
bank_run = "build/signoff_bank"

[files]
synth = "build/fdb_top/1_synth.v"
def = "build/fdb_top/10_finish.def"
gds = "build/fdb_top/10_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdb_top.shift.sdc"]

# the layout reads the kit's own LEF files, whose TopMetal1 pitch and via rules differ from the flow platform's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

[[macro]]
name = "fdb_bank"
lef = "$bank_views/fdb_bank.lef"
gds = "$bank_views/fdb_bank.gds"
lib = { slow = "$bank_views/fdb_bank_slow.lib", typical = "$bank_views/fdb_bank_typ.lib", fast = "$bank_views/fdb_bank_fast.lib" }
report = "$bank_run/report.json"

# functional ports keep their budgets in shift
[[timing.port]]
name = ["rx_*"]
modes = ["shift"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["tx_*", "egress_*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["fbs_*", "fbn_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# test and scan ports: a quarter of the period in each mode
[[timing.port]]
name = ["test_mode", "scan_en", "scan_bank_in", "scan_top_in"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_bank0_out", "scan_bank1_out", "scan_bank2_out", "scan_bank3_out", "scan_top_out"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0.0, 25.0]

[timing]
max_fanout = 8

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_top_in", "scan_top_out", "scan_bank_in", "scan_bank0_out", "scan_bank1_out", "scan_bank2_out", "scan_bank3_out"]
stage = "layout"
reason = "the top's chains are stitched after placement, and scan_top_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and is sampled by the two registers of u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the bypass multiplexers take the pin straight to every reset; the tester drives it with the clock and holds it inactive while the chains shift"

# The kit's main DRC rules, without its extra ones, as sign-off's release bars run them on a block of
# over 10,000 cells. With the extra rules, the top's whole run (3,170 x 2,540 um) ran out of this
# machine's memory inside DRC and LVS at commit c9d831b (runs/signoff_top.rst). The bank runs them.
[decks]
extra_rules = false
