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
`runs/signoff_bank.rst`). The top is **not signed off**. Its whole run at
the same commit passed 25 checks, bench, gate-level runs, coverage, mutants
and slack among them, and reported power, IR drop, DRC, LVS and levels as
errors: each needs the bank's report, which the bank's run, started 25
minutes earlier beside it, had not yet written when the top reached them
(`runs/signoff_top.rst`). Those five checks were started again on their
own once the report existed; they had no result when this was written. The
open items stand in `signoff/pending` and in the table below.

![Routed top: four mirrored banks around the band of ports, crossbar and management unit, with the frame-buffer bus on TopMetal1 over the bank columns](runs/fdb_top_route.png)

The picture is the routed top of commit 1d54444 (made by `make
build/fdb_top/10_finish.png`), 3,170.40 x 2,540.16 um, with the band's
placement density; the bus runs in the corridors over the west and east bank
columns.

## Targets and results

The RTL is frozen at commit bf0504f (`doc/plan.rst`, "RTL freeze"). The
layouts of both levels come from commit 1d54444 (`runs/fdb_bank_budgets.rst`);
later commits change the testbench, documents and records only.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup and image read latency, sustained workload | at most 7 cycles | 6 cycles | `make targets-check` (workload run) | 1d54444 |
| Ports at line rate, sustained workload | 8 | 8 | same | 1d54444 |
| Bench runs (10) on RTL | all pass | all pass, in the project's simulator and in sign-off's | `make sim`; bench check of both whole sign-offs | 4166cd8 |
| Bank whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank whole sign-off, `runs/signoff_bank.rst` | 4166cd8 |
| Bank gate-level runs | all pass | 20 of 20 | same | 4166cd8 |
| Bank static IR drop | at most 2% | 0.061% | same | 4166cd8 |
| Bank DRC, LVS, antennas, routing | clean | clean | same | 4166cd8 |
| Bank coverage | 90% of lines and branches | 96.3% of lines, 94.3% of branches | same | 4166cd8 |
| Bank mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 15 of 20 (75%) | same | 4166cd8 |
| Bank setup, slow corner, 8.0 ns, 5% OCV, 240 ps | slack >= 0 | +0.237 ns | bank sign-off slack check | 1d54444 |
| Bank hold, slow and fast | slack >= 0 | +0.126 ns | same | 1d54444 |
| Bank utilization at the floorplan | 52% | 52.0% (core 1,555.68 x 952.56 um) | `make targets-check` | 1d54444 |
| Top setup and hold, routed, sign-off | slack >= 0 | +0.806 ns setup, +0.098 ns hold | top sign-off slack check | 1d54444 |
| Top electrical, antennas, grid | clean | clean | top sign-off checks | 1d54444 |
| Top router violations | 0 | 0 | top 10_finish | 1d54444 |
| Top whole sign-off | SIGNOFF PASS | not reached: 25 checks passed; power, IR, DRC, LVS and levels errors, the bank's report not yet written | top whole sign-off, `runs/signoff_top.rst` | 4166cd8 |
| Top coverage | 90% of lines and branches | 97.5% of lines, 95.2% of branches | same | 4166cd8 |
| Top mutants | 85% of all, 70% of control | 27 of 30 (90%), 17 of 20 (85%) | same | 4166cd8 |
| Top gate-level runs | all pass | 20 of 20 | same | 4166cd8 |
| Top outline | about 1.25:1 | 3,170.40 x 2,540.16 um, 1.248:1 | top 2_floorplan | 1d54444 |
| Channels between bank columns | at most 40 um | 39.84 um | `make targets-check` | 1d54444 |
| Frame-buffer bus | exactly 2 cycles each way | 136 of 136 bits through two registers and buffers only, each way | `make targets-check` | 1d54444 |
| Clock skew at port registers, each level and across | within 0.5 ns of the mean | 0.209 ns slow, 0.067 ns fast (across levels) | `make targets-check` | 1d54444 |
| Port budgets per bank | the top within the bank's budgets | 86 of 87 rows; u_bank0's request payload misses by 0.063 ns | `make targets-check`, `runs/checks.rst` | 1d54444 |
| Flat timing across both levels, extracted, both modes | slack >= 0 | setup +0.060 ns (bank's own +0.237, top's +0.806), hold +0.058 ns (top's own +0.098) | `make flat-timing`, `runs/checks.rst` | 1d54444 |
| Scan shift through all 24 chains, final netlists | all pass | all pass | `make scan-check` | 1d54444 |
| No unknown control output after reset | none | none, RTL and netlists | `make reset-x-check` | 1d54444 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the integration notes (`doc/integration.rst`), the design review table
(`doc/design_review.rst`), the protocol and pipeline models (`make model`),
the RTL of every unit at full size (frozen), the testbench with ten runs,
the bank's layout with SIGNOFF PASS, the top routed with no violation at
1.25:1, every check of the top's whole run but the five that need the
bank's report, flat timing across both levels, the scan shift through all 24
chains and the reset check.

Open, each in `signoff/pending` with its figure: the top's power, IR drop,
DRC, LVS and levels checks, and so its SIGNOFF PASS; one port budget
(`u_bank0`'s request payload, 0.063 ns over); and CI, which failed at commit
3eb5738 (its function lanes timed out at 25 minutes while two whole
sign-offs ran beside it, and the conflict run's first chains failed under
sign-off's simulator); both causes are mended since, and CI has not been run
again.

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
| `make checks` | the project's own checks: scan shift, unknowns after reset, flat timing, targets |

Run the bank's whole sign-off to its end before the top's: the top's power,
IR, DRC, LVS and levels checks read the bank's report. An earlier top run
held 49 GB in the sign-off command's own process in the layout decks and was
killed on a machine of 47 GB; this machine has 48 GB of swap beside its
memory for that step.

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
| `scripts/` | checks of the project's own (floorplan, scan shift, unknowns after reset, flat timing, targets) |
| `signoff/` | sign-off configuration, the locked limits and `pending` |
| `runs/` | the runs table, run records, pictures |
| `doc/` | plan, interface, integration notes, design review |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
