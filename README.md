# Cressida-FDB

Cressida-FDB is the frame-ID forwarding table of an eight-port gigabit
industrial switch, on IHP SG13G2 at 125 MHz. Eight port pipelines parse
PROFINET RT frame IDs and EtherCAT datagram headers, look them up in a
2,048-entry table, splice process-image bytes into EtherCAT datagrams and pass
every frame on after a fixed delay of 15 cycles. The table and the 32 KB
process image sit in four identical bank partitions (`fdb_bank`, three
512x64 SRAMs each) around a crossbar top (`fdb_top`).

The design is **not signed off**: no level has given SIGNOFF PASS yet. The
bank passed every check of its whole sign-off at commit 3c3dee2 but the
record, which that run wrote (`runs/signoff_bank.rst`). The
open items stand in `signoff/pending` and in the table below.

![Routed top: four mirrored banks around the band of ports, crossbar and management unit, with the frame-buffer bus on TopMetal1 over the bank columns](runs/fdb_top_route.png)

The picture is the routed top of commit 81ba243 (`runs/fdb_top_route.rst`),
with the band's placement density; the bus runs in the corridors over the
west and east bank columns.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup and image read latency, sustained workload | at most 7 cycles | 6 cycles | bank whole sign-off, bench (Verilator) | 81ba243 |
| Ports at line rate, sustained workload | 8 | 8 | same | 81ba243 |
| Bench runs (7) on RTL | all pass | all pass in Verilator and in the simulator | same | 81ba243 |
| Bank gate-level runs | all pass | 14 of 14 (synthesized and final netlists) | same | 81ba243 |
| Bank setup, slow corner, 8.0 ns, 5% OCV, 240 ps | slack >= 0 | +0.468 ns | same, `runs/signoff_bank.rst` | 81ba243 |
| Bank hold, slow and fast | slack >= 0 | +0.132 ns | same | 81ba243 |
| Bank static IR drop | 2% of the 3% budget | 0.056% | same | 81ba243 |
| Bank DRC, LVS, antennas | clean | clean | same | 81ba243 |
| Bank coverage | 90% of lines and branches | 96.3% of lines, 94.3% of branches | same | 81ba243 |
| Bank mutants | 26 of 30, 14 of 20 control | 26 of 30, 15 of 20 (17 and 7 before the pairs run) | bank whole sign-off | 3c3dee2 |
| Bank utilization at the floorplan | 52% | 52.1% (core 1,462.08 x 1,013.04 um) | bank 2_floorplan | 81ba243 |
| Top cells | at most 48,000 | 44,286 synthesized | top synthesis | 81ba243 |
| Top setup and hold, routed | slack >= 0 | +1.038 ns setup, +0.086 ns hold | top sign-off slack check, `runs/fdb_top_route.rst` | 81ba243 |
| Top router violations | 0 | 0 | top 10_finish | 81ba243 |
| Top whole sign-off | SIGNOFF PASS | see `runs/signoff_top.rst` | top whole sign-off | 81ba243 |
| Top outline | about 1.25:1 | 2,983.20 x 2,657.34 um, 1.12:1 | top 2_floorplan | 81ba243 |
| Channels between bank columns | at most 40 um | 39.84 um | top 2_floorplan | 81ba243 |
| Frame-buffer bus | exactly 2 cycles each way | two station registers a direction; the bench checks the delay | bench | 81ba243 |
| Flat timing across both levels | met | see `runs/flat_timing.rst` | `make checks` | 81ba243 |

Figures marked with the bank's whole sign-off come from the run on the bank
of commit b735be0, whose flow and RTL are those of 81ba243.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the integration notes (`doc/integration.rst`), the design review table
(`doc/design_review.rst`), the protocol and pipeline models (`make model`),
the RTL of every unit at full size, the testbench with eight runs, the bank's
layout with every sign-off check passed but the mutants on the earlier
bench (the mutant check alone passed on the current bench; the bank's whole
run with it was started at the end of the session), and the top routed with
no violation and its timing and electrical checks passed.

Open, each in `signoff/pending` with its figure: the
top's remaining sign-off items (`runs/signoff_top.rst`), the record of a
passing run at each level, and RTL freeze. The top's outline is 1.12:1
against the requirement's 1.25:1, because the band had to grow to 601 um for
the crossbar's wires; a wider, lower bank outline would restore it and has
not been tried.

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
