# Cressida-FDB

Cressida-FDB is the frame-ID forwarding table of an eight-port gigabit
industrial switch, on IHP SG13G2 at 125 MHz. Eight port pipelines parse
PROFINET RT frame IDs and EtherCAT datagram headers, look them up in a
2,048-entry table, splice process-image bytes into EtherCAT datagrams and pass
every frame on after a fixed delay of 15 cycles. The table and the 32 KB
process image sit in four identical bank partitions (`fdb_bank`, three
512x64 SRAMs each) around a crossbar top (`fdb_top`).

The bank is signed off: its whole sign-off at commit 4166cd8, on the
layouts of commit 1d54444, gave **SIGNOFF PASS** (28 checks passed, run with
`--record`, which wrote its figures to `runs/signoff.csv`;
`runs/signoff_bank.rst`). Rebuilt from the committed files of commit 8d263f3
in an empty build folder, it passed again with sign-off 1.6d, every
recorded figure equal to the last digit. The top is **not signed off**:
no whole run of it has reached a verdict. Its whole run at commit 60ec7da,
on the layout of commit c9d831b, had passed 23 checks and failed none 5
hours in, the gate-level runs, bench, coverage, equivalence and slack among
them, and had nothing more 8 hours in. After a rebuild from clean at commit
4828ea1 (the same layout: setup +0.78125 ns and hold +0.098843 ns again),
the checks that the whole run had not reached were run one at a time:
routing, LVS, power, IR drop and mutants passed (`runs/signoff_top.rst`), with
the bank's DRC, LVS, power and IR drop run again for the bank's report that
the top's checks read. The top's DRC and LVS spend hours in the command's
own step that copies the GDS's loose shapes into one cell, layer by layer,
and take that step three times each; timed by hand, KLayout pays most of it
in the kit's SRAM hierarchy below the four banks. DRC then grows past the
machine's memory while it prepares its layout, and its deck has not been
seen to start (`runs/signoff_top.rst`).
Since commit c57d104 the top runs the kit's main DRC rules without the
extra ones, as sign-off's release bars do on a block of over 10,000 cells;
with them, an earlier whole run ran out of memory. The bank still runs
them.

![Routed top: four mirrored banks around the band of ports, crossbar and management unit, with the frame-buffer bus on TopMetal1 over the bank columns](runs/fdb_top_route.png)

The picture is the routed top of commit c9d831b (made by `make
build/fdb_top/10_finish.png`), 3,170.40 x 2,540.16 um, with the band's
placement density; the bus runs in the corridors over the west and east bank
columns.

## Targets and results

The RTL is frozen at commit bf0504f (`doc/plan.rst`, "RTL freeze"). The
bank's layout comes from commit 1d54444 (`runs/fdb_bank_budgets.rst`), the
top's from commit c9d831b, which reran only its route and finish stages to
hold the bank request pins to their budgets; later commits change the
testbench, documents and records only.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup and image read latency, sustained workload | at most 7 cycles | 6 cycles | `make targets-check` (workload run) | 1d54444 |
| Ports at line rate, sustained workload | 8 | 8 | same | 1d54444 |
| Bench runs (10) on RTL | all pass | all pass, in the project's simulator and in sign-off's | `make sim`; bench check of both whole sign-offs | 4166cd8 |
| Bank whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; again after a rebuild from clean, with sign-off 1.6d, same figures | bank whole sign-off, `runs/signoff_bank.rst` | 4166cd8, 8d263f3 |
| Bank gate-level runs | all pass | 20 of 20 | same | 4166cd8 |
| Bank static IR drop | at most 2% | 0.061% | same | 4166cd8 |
| Bank DRC, LVS, antennas, routing | clean | clean | same | 4166cd8 |
| Bank coverage | 90% of lines and branches | 96.3% of lines, 94.3% of branches | same | 4166cd8 |
| Bank mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 15 of 20 (75%) | same | 4166cd8 |
| Bank setup, slow corner, 8.0 ns, 5% OCV, 240 ps | slack >= 0 | +0.237 ns | bank sign-off slack check | 1d54444 |
| Bank hold, slow and fast | slack >= 0 | +0.126 ns | same | 1d54444 |
| Bank utilization at the floorplan | 52% | 52.0% (core 1,555.68 x 952.56 um) | `make targets-check` | 1d54444 |
| Top setup and hold, routed, sign-off | slack >= 0 | +0.781 ns setup, +0.099 ns hold | top sign-off slack check, and the slack check of the top's whole run | c9d831b |
| Top electrical, antennas, grid, equivalence, crossings, bench, coverage, clocks, sdc, rtl | clean | clean | the top's whole run at 60ec7da | c9d831b |
| Top router violations | 0 | 0 by the route stage's own check; sign-off's routing check passes, 6 of 6 | top 10_finish; top routing check run alone, `runs/signoff_top.rst` | c9d831b, 4828ea1 |
| Top metal width, space and notch, whole top | no marker | no marker on Metal1 to TopMetal2; the 95 places that the router's checker marks in one tiling are sound | `make route-metal-check`, `runs/checks.rst` | c9d831b, dbc3a82 |
| Top whole sign-off | SIGNOFF PASS | not reached: 23 checks passed and none failed in the first 5 h 0 min of the run at 60ec7da; of the rest, routing, LVS, power, IR drop and mutants passed in runs of their own; DRC has no result (a `tool:` row) | top whole sign-off and runs of single checks, `runs/signoff_top.rst` | c9d831b, 60ec7da, 4828ea1 |
| Top power | pass | pass (3 of 3), 114.07 mW on the workload | the top's whole run at 60ec7da; power check run alone | c9d831b, 4828ea1 |
| Top static IR drop | at most 2% | 0.169% (2.0 mV) | IR check run alone, `runs/signoff_top.rst` | c9d831b, 4828ea1 |
| Top LVS | pass | pass, 10 of 10: 143,671 instances, 56,089 nets and 904 ports compared, no open or short, the banks black boxes on their own pass | LVS check run alone (3 h 20 min), `runs/signoff_top.rst` | c9d831b, 4828ea1 |
| Top DRC, levels | pass | no result: DRC run alone had not started the kit's deck 4 h 52 min in, its process at 43.6 GB with 63 GB of swap; levels is judged only in a whole run | `runs/signoff_top.rst` | c9d831b, 4828ea1 |
| Top coverage | 90% of lines and branches | 97.5% of lines, 95.2% of branches | top whole sign-off on the layout of 1d54444 (same RTL and bench) | 4166cd8 |
| Top mutants | 85% of all, 70% of control | 27 of 30 (90%), 17 of 20 (85%) | top whole sign-off on the layout of 1d54444; mutants check run alone | 4166cd8, 4828ea1 |
| Top gate-level runs | all pass | 20 of 20 | the top's whole run at 60ec7da | c9d831b |
| Top outline | about 1.25:1 | 3,170.40 x 2,540.16 um, 1.248:1 | top 2_floorplan | c9d831b |
| Channels between bank columns | at most 40 um | 39.84 um | `make targets-check` | c9d831b |
| Frame-buffer bus | exactly 2 cycles each way | 136 of 136 bits through two registers and buffers only, each way | `make targets-check` | c9d831b |
| Clock skew at port registers, each level and across | within 0.5 ns of the mean | 0.210 ns slow, 0.068 ns fast (across levels) | `make targets-check` | c9d831b |
| Port budgets per bank | the top within the bank's budgets | 87 of 87 rows; worst margins +0.537 ns (request payload), +0.064 ns (req_credit hold) | `make targets-check`, `runs/checks.rst` | c9d831b |
| Flat timing across both levels, extracted, both modes | slack >= 0 | setup +0.060 ns (bank's own +0.237, top's +0.781), hold +0.056 ns (top's own +0.099) | `make flat-timing`, `runs/checks.rst` | c9d831b |
| Scan shift through all 24 chains, final netlists | all pass | all pass | `make scan-check` | c9d831b |
| No unknown control output after reset | none | none, RTL and netlists | `make reset-x-check` | c9d831b |
| Antennas in metal order, top's merged GDS (all four bank copies) | no marker | no marker in 31 rules | `make antenna-check`, `runs/checks.rst` | c9d831b, 76de604 |
| CI (`.ci/run`, empty HOME) | passes | passes, 10 lanes in 3,205 s (beside the top's DRC and LVS runs) | fresh clone | 68d43a3 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the integration notes (`doc/integration.rst`), the design review table
(`doc/design_review.rst`), the protocol and pipeline models (`make model`),
the RTL of every unit at full size (frozen), the testbench with ten runs,
the bank's layout with SIGNOFF PASS, the top routed with no violation at
1.25:1 with every bank port budget met, every check that the top's whole run
had reported, the top's metal and antenna checks, flat timing across both levels, the scan shift through all
24 chains, the reset check, and CI (passed again at 68d43a3).

Open, in `signoff/pending` with its figures: the top's SIGNOFF PASS (a
`tool:` row: the whole run takes longer than the eight hours of a session
on this machine, and its verdict was not reached). On the layout of
c9d831b, the top's DRC has no result yet, and levels is judged only in a
whole run; routing, LVS, power, IR drop and mutants passed in runs of
their own, and the bank's are all clean. The routing check's 95 marked
places, a `tool:` row until then, are no longer counted by sign-off 1.6d,
and the row was removed as the command asked.

## Building

The tools needed are the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`, OpenROAD, KLayout,
Verilator, and the sign-off command `signoff`, which is the project's
sign-off and is required. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: sign-off's lock, design, bench and coverage checks on both levels, the bank's mutants, synthesis, the bank through placement with its placed and floorplan checks, equivalence, and the early sign-off of both levels |
| `make sim PLUSARGS=+test=workload` | one bench run in the simulator |
| `make model` | the Murphi models and the arbiter's cycle model, outside CI |
| `make layout` | both levels to GDS |
| `make signoff` | every level rebuilt to GDS and the sign-off command run on each |
| `make handoff` | the hand-off views under `build/handoff/` (`doc/integration.rst`) |
| `make checks` | the project's own checks: scan shift, unknowns after reset, flat timing, targets, antennas in metal order on the top's GDS |

Run the bank's whole sign-off to its end before the top's: the top's power,
IR, DRC, LVS and levels checks read the bank's report. A run of the bank's
DRC, LVS, power and IR drop alone can stand in for all but levels, named
with `-D bank_run=FOLDER` (`signoff run signoff/fdb_bank.toml --only
drc,lvs,power,ir --out build/signoff_bank_part`, 53 minutes here). With the kit's
extra DRC rules, the top's whole run needed more than 95 GB of memory and
swap together: on this machine (47 GB and 48 GB of swap) the sign-off
command's own process was killed in its DRC and LVS with both full
(`runs/signoff_top.rst`). The top's configuration now leaves them out. The
bank's whole run took 3 hours 13 minutes here with sign-off 1.6d, and the
top's more than 8 hours with 14 cores given, without a verdict: start the
top's as soon as the bank's report is written, or keep the bank's report of
an unchanged bank. The top's checks can also be run one at a time, each
with its own `--out`, as `runs/signoff_top.rst` records; that gives
figures, not a verdict.

`build/` may be a link to a folder outside the checkout. Every stage reruns
when the content of its inputs changes.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its README |
| `model/` | Murphi models and the arbiter's cycle model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, by level |
| `scripts/` | checks of the project's own (floorplan, scan shift, unknowns after reset, flat timing, targets, antennas in metal order) |
| `signoff/` | sign-off configuration, the locked limits and `pending` |
| `runs/` | the runs table, run records, pictures |
| `doc/` | plan, interface, integration notes, design review |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
