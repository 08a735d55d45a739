# Cressida-FDB

Cressida-FDB is the frame-ID forwarding table of an eight-port gigabit
industrial switch, on IHP SG13G2 at 125 MHz. Eight port pipelines parse
PROFINET RT frame IDs and EtherCAT datagram headers, look them up in a
2,048-entry table, splice process-image bytes into EtherCAT datagrams and pass
every frame on after a fixed delay of 15 cycles. The table and the 32 KB
process image sit in four identical bank partitions (`fdb_bank`, three
512x64 SRAMs each) around a crossbar top (`fdb_top`).

The bank is signed off: its whole sign-off on the layout of commit deed094
gave **SIGNOFF PASS** (run at commit b5b6504 with `--record`, which wrote
its figures to `runs/signoff.csv`; `runs/signoff_bank.rst`). The top is
**not signed off**. Its whole sign-off on the same layout passed 23 checks
and was then killed by the kernel for want of memory (49 GB held by the
command's own process on a 47 GB machine); run apart, routing passed, and
DRC, IR drop, mutants and LVS have no result yet (`runs/signoff_top.rst`).
As a stand-in for DRC, the kit's deck found no marker in the 32 of its
tables that finished on the top's GDS; that is no DRC result. The
open items stand in `signoff/pending` and in the table below.

![Routed top: four mirrored banks around the band of ports, crossbar and management unit, with the frame-buffer bus on TopMetal1 over the bank columns](runs/fdb_top_route.png)

The picture is the routed top of commit deed094 (`runs/fdb_top_outline.rst`),
3,170.40 x 2,540.16 um, with the band's placement density; the bus runs in
the corridors over the west and east bank columns.

## Targets and results

The RTL is frozen at commit bf0504f (`doc/plan.rst`, "RTL freeze"). The
layouts of both levels come from commit deed094; later commits change
documents, sign-off records and `signoff/pending` only.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup and image read latency, sustained workload | at most 7 cycles | 6 cycles | bank whole sign-off, bench (Verilator) | deed094 |
| Ports at line rate, sustained workload | 8 | 8 | same | deed094 |
| Bench runs (8) on RTL | all pass | all pass | same | deed094 |
| Bank gate-level runs | all pass | 16 of 16 (synthesized and final netlists) | same | deed094 |
| Bank setup, slow corner, 8.0 ns, 5% OCV, 240 ps | slack >= 0 | +0.493 ns | same, `runs/signoff_bank.rst` | deed094 |
| Bank hold, slow and fast | slack >= 0 | +0.124 ns | same | deed094 |
| Bank static IR drop | at most 2% | 0.067% | same | deed094 |
| Bank DRC, LVS, antennas, routing | clean | clean | same | deed094 |
| Bank coverage | 90% of lines and branches | 96.3% of lines, 94.3% of branches | same | deed094 |
| Bank mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 15 of 20 (75%) | same | deed094 |
| Bank utilization at the floorplan | 52% | 52.1% (core 1,555.68 x 952.56 um) | bank 2_floorplan, `make targets-check` | deed094 |
| Cells, buffers and ties aside (sign-off's size check) | 42,000 bank, 48,000 top (1.5 times the locked 28,000 and 32,000) | 14,950 bank, 43,383 top | bank whole sign-off; top sign-off size check | deed094 |
| Top setup and hold, routed, sign-off | slack >= 0 | +0.784 ns setup, +0.092 ns hold | top sign-off slack check, `runs/fdb_top_outline.rst` | deed094 |
| Top electrical, antennas, grid | clean | clean | same | deed094 |
| Top router violations | 0 | 0 | top 10_finish | deed094 |
| Top whole sign-off | SIGNOFF PASS | not reached: 23 checks passed before the run was killed at 49 GB; routing passed apart; DRC, LVS, IR, mutants without result | top whole sign-off and `--only` runs, `runs/signoff_top.rst` | deed094 |
| Top outline | about 1.25:1 | 3,170.40 x 2,540.16 um, 1.248:1 | top 2_floorplan | deed094 |
| Channels between bank columns | at most 40 um | 39.84 um | `make targets-check` | deed094 |
| Frame-buffer bus | exactly 2 cycles each way | 136 of 136 bits through two registers and buffers only, each way | `make targets-check` | deed094 |
| Clock skew at port registers, each level and across | within 0.5 ns of the mean | 0.240 ns slow, 0.094 ns fast (across levels) | `make targets-check` | deed094 |
| Port budgets per bank | the top within the bank's budgets | missed: req_* setup by up to 2.08 ns, rsp_* by up to 1.23 ns, rst_n in shift by 2.32 ns | `make targets-check`, `runs/checks.rst` | deed094 |
| Flat timing across both levels, extracted, both modes | slack >= 0 | setup +0.317 ns (bank's own +0.493, top's +0.784), hold +0.064 ns (top's own +0.092) | `make flat-timing`, `runs/checks.rst` | deed094 |
| Scan shift through all 24 chains, final netlists | all pass | all pass | `make scan-check` | deed094 |
| No unknown control output after reset | none | none, RTL and netlists | `make reset-x-check` | deed094 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the integration notes (`doc/integration.rst`), the design review table
(`doc/design_review.rst`), the protocol and pipeline models (`make model`),
the RTL of every unit at full size (frozen), the testbench with eight runs,
the bank's layout with SIGNOFF PASS, the top routed with no
violation at 1.25:1 with its timing, electrical, antenna and grid checks
passed, flat timing across both levels, the scan shift through all 24
chains and the reset check. CI (`.ci/run`) passed with an empty HOME at
commit 019c92f in 1,521 s.

Open, each in `signoff/pending` with its figure: the top's DRC, LVS, IR
drop and mutants, which the sign-off command has not finished on this
machine (a `tool:` row, `runs/signoff_top.rst`), the bank's port budgets, which the top's wires do
not keep to for every bit although flat timing meets every path
(`runs/checks.rst`), and the top's record, which its whole run writes.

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

The top's whole sign-off held 49 GB in the sign-off command's own process
and was killed on a machine of 47 GB; until it is run on a larger machine,
its checks are run apart with `signoff run signoff/fdb_top.toml --only CHECKS
--out FOLDER`, one layout-decks check at a time.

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
