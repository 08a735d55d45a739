# Cressida-FDB

Cressida-FDB is the frame-ID forwarding table of an eight-port gigabit
industrial switch, on IHP SG13G2 at 125 MHz. Eight port pipelines parse
PROFINET RT frame IDs and EtherCAT datagram headers, look them up in a
2,048-entry table, splice process-image bytes into EtherCAT datagrams and pass
every frame on after a fixed delay of 15 cycles. The table and the 32 KB
process image sit in four identical bank partitions (`fdb_bank`, three
512x64 SRAMs each) around a crossbar top (`fdb_top`).

Both levels were laid out again from the RTL of commit b0e695f, which mends a
read slot left behind by a frame cut inside a datagram and makes the reset
hold the SRAM enables and choose the closing byte as timed data
(`runs/repairs_layout.rst`). The figures below come from that layout unless
a row names another commit. The bank is signed off: its whole run at
commit 90abd87 gave **SIGNOFF PASS**, 28 checks passed, with `--record`
(`runs/signoff_bank.rst`). The top is **not signed off**: no whole run of it
has reached a verdict on this machine, because its DRC and LVS spend hours
in the command's own step that copies the GDS's loose shapes into one cell,
and its DRC then grew past the machine's memory before the kit's deck
started (`runs/signoff_top.rst`). Its checks are run one at a time instead.
The sustained workload, now with host image writes and image words shared
between ports, misses its target: sign-off's run of it answers one lookup
or read in 8 cycles, and seed 1 in the project's simulator ends with a late
write. Both stand in `signoff/pending`.
Since commit c57d104 the top runs the kit's main DRC rules without the
extra ones, as sign-off's release bars do on a block of over 10,000 cells;
with them, an earlier whole run ran out of memory. The bank still runs
them.

![Routed top: four mirrored banks around the band of ports, crossbar and management unit, with the frame-buffer bus on TopMetal1 over the bank columns](runs/fdb_top_route.png)

The picture is the routed top of commit b0e695f (made by `make
build/fdb_top/10_finish.png`), 3,170.40 x 2,540.16 um, with the band's
placement density; the bus runs in the corridors over the west and east bank
columns.

## Targets and results

The RTL was frozen at commit bf0504f and changed twice since, each time for a
failing test or check (`doc/plan.rst`, "RTL freeze"). Both levels' layouts
come from commit b0e695f.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup and image read latency, sustained workload with host image writes and shared words | at most 7 cycles | **not met**: 8 cycles in sign-off's workload run (seed 1, Verilator); in the project's simulator 6 or 7 cycles on seeds 1 to 24, and 8 on seeds 12 and 14 with the bench of 8cee5db; `signoff/pending` rows `sustained_workload` and `fdb_top:goals:bench_access_latency_max`, design review A2 | top bench and goals checks run alone; `make targets-check` (workload at 24 seeds) | f1b6c72 |
| Ports at line rate, sustained workload | 8 | **not met** on seed 1 in the project's simulator: a late LWR write (LATE 1, figure 0); 8 on seeds 2 to 24 and in sign-off's run | same | f1b6c72 |
| Size (the requirement's estimate: about 72,000 placed cells and 12 SRAMs) | estimate | synthesized: bank 16,881 cells and 3 SRAMs, top 44,142 of its own; placed (fill, decap and antenna cells apart): bank 23,327, top 56,818 of its own, 150,126 in all with 12 SRAMs | netlists of `1_synth` and `10_finish` | b0e695f |
| Bench runs (11) on RTL | all pass | all pass in sign-off's bench at both levels (14 of 14 items); in the project's simulator all but the workload's seed 1 (above) | bench checks run alone; `make sim` | f1b6c72 |
| Cut datagrams (`test=cuts`) | fails before the mend, passes after | fails on the RTL before 815100f (assertion, 216 mismatches), passes after | `make sim PLUSARGS=+test=cuts` | 815100f |
| Bank whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (an earlier whole run on this layout failed bench, coverage, mutants and gate-level runs, because the bench of 8cee5db did not compile within the time-out) | bank whole sign-off with `--record`, `runs/signoff_bank.rst` | 90abd87 |
| Bank gate-level runs, coverage, mutants | all pass; 90% of lines and branches; 85% of all, 70% of control | 22 of 22; 96.3% of lines, 94.3% of branches; 26 of 30 (86.7%), 14 of 20 (70%) | bank whole sign-off | 90abd87 |
| Bank setup and hold, slow corner, 8.0 ns, 5% OCV, 240 ps; hold also fast | slack >= 0 | +0.190 ns setup, +0.133 ns hold | bank whole sign-off | 90abd87 |
| Bank static IR drop | at most 2% | 0.055% (0.662 mV) | same | 90abd87 |
| Bank DRC (with the kit's extra rules), LVS, antennas, routing, power | clean | clean; 12.43 mW on the workload | same | 90abd87 |
| Bank utilization at the floorplan | 52% | 52.0% | `make targets-check` | b0e695f |
| Top setup and hold, routed, sign-off | slack >= 0 | +0.692 ns setup, +0.100 ns hold | top slack and electrical checks run alone | b0e695f |
| Top gate-level runs, coverage, mutants | all pass; 90% of lines and branches; 85% of all, 70% of control | 22 of 22; 97.4% of lines, 95.1% of branches; 27 of 30 (90%), 17 of 20 (85%) | top bench, coverage, gatesim, mutants and goals run alone | f1b6c72 |
| Top equivalence, RTL, crossings, placement, macros, grid, routing, antennas, parasitics, corners, clocks, SDC, exceptions, electrical | pass | pass, 19 checks | two runs of single checks | b0e695f, f1b6c72 |
| Top router violations | 0 | 0 by the route stage's own check | top 10_finish | b0e695f |
| Top metal width, space and notch, whole top | no marker | no marker on Metal1 to TopMetal2 | `make route-metal-check` | b0e695f |
| Top whole sign-off | SIGNOFF PASS | not reached (a `tool:` row): no whole run fits a session on this machine; on this layout the checks below were run one at a time, DRC, LVS, power, IR drop and levels not | runs of single checks | b0e695f |
| Top power | pass | pass (3 of 3), 118.59 mW on the workload | power and IR checks run alone, with the bank's whole run of b0e695f as its report | b0e695f |
| Top static IR drop | at most 1% | 0.163% (1.96 mV) on VDD, 0.120% on VSS | same | b0e695f |
| Top LVS, DRC, levels | pass | not run on this layout (LVS alone took 3 h 20 min; DRC never started its deck); on the layout of c9d831b LVS passed, 10 of 10, and DRC had no result | `runs/signoff_top.rst` | c9d831b, 4828ea1 |
| Top outline | about 1.25:1 | 3,170.40 x 2,540.16 um, 1.248:1 | top 2_floorplan | b0e695f |
| Channels between bank columns | at most 40 um | 39.84 um | `make targets-check` | b0e695f |
| Frame-buffer bus | exactly 2 cycles each way | 136 of 136 bits through two registers and buffers only, each way | `make targets-check` | b0e695f |
| Clock skew at port registers, each level and across | within 0.5 ns of the mean | 0.244 ns slow, 0.101 ns fast (across levels) | `make targets-check` | b0e695f |
| Port budgets per bank | the top within the bank's budgets | 64 of 64 rows; worst margin +0.045 ns (scan_out hold) | `make targets-check` | b0e695f |
| Flat timing across both levels, extracted, both modes | slack >= 0 | setup +0.017 ns, hold +0.092 ns slow and +0.029 ns fast | `make flat-timing`, `runs/checks.rst` | b0e695f |
| Reset assertion: SRAM enables held and closing byte chosen by timed reset paths | every enable and transmit register, slack >= 0 | held in every bank and port; reset path slack +1.616 ns (SRAM enables), +1.023 ns (transmit registers) | `make flat-timing`, `runs/checks.rst` | b0e695f |
| Hand-off views named and pinned as their level | every view | 5 of 5 views of each level: fdb_bank 895 pins, fdb_top 902 | `make handoff-check` | b0e695f |
| Scan shift through all 24 chains, final netlists | all pass | all pass | `make scan-check` | b0e695f |
| No unknown control output after reset | none | none, RTL and netlists | `make reset-x-check` | b0e695f |
| Antennas in metal order, top's merged GDS (all four bank copies) | no marker | no marker in 31 rules | `make antenna-check` | b0e695f |
| CI (`.ci/run`, empty HOME) | passes | passes, 10 lanes in 734 s | fresh clone | d8b0769 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the integration notes (`doc/integration.rst`), the design review table
(`doc/design_review.rst`), the protocol and pipeline models (`make model`),
the RTL of every unit at full size, the testbench with eleven runs, the
bank's SIGNOFF PASS on the new layout, both
levels laid out from the RTL of b0e695f with no router violation, the top's
sign-off slack, electrical, power and IR checks, flat timing across both levels with
the proof that the resets hold the SRAM enables and choose the closing byte,
the hand-off views and their read-back check, the scan shift through all 24
chains, the reset check and the top's metal check.

Open, in `signoff/pending` with their figures:

- `sustained_workload` and `fdb_top:goals:bench_access_latency_max`: the
  sustained workload with host image writes and shared words misses the
  7-cycle bound with all ports at line rate. Sign-off's run answers one
  lookup or read in 8 cycles, and seed 1 in the project's simulator ends
  with a late write. The posted write-back that the design review names is
  not built.
- `top_signoff` (a `tool:` row): no whole run of the top reaches a verdict
  within a session on this machine. On the layout of b0e695f the top's
  DRC, LVS and levels checks were not run; on the layout of c9d831b LVS
  passed in a run of its own and DRC had no result.

Also open, without a row: six mutants survive at the top and ten at the
bank (each level at or above its bars), and no better test was written for
them (`runs/signoff_top.rst`, `runs/signoff_bank.rst`).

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
| `make checks` | the project's own checks: scan shift, unknowns after reset, flat timing with the reset proof, targets (the workload at 24 seeds), antennas in metal order on the top's GDS, metal width and space |
| `make handoff-check` | every hand-off view read back and matched to its level's name and pins |

Run the bank's whole sign-off to its end before the top's: the top's power,
IR, DRC, LVS and levels checks read the bank's report. A run of the bank's
DRC, LVS, power and IR drop alone can stand in for all but levels, named
with `-D bank_run=FOLDER` (`signoff run signoff/fdb_bank.toml --only
drc,lvs,power,ir --out build/signoff_bank_part`, 53 minutes here). With the kit's
extra DRC rules, the top's whole run needed more than 95 GB of memory and
swap together: on this machine (47 GB and 48 GB of swap) the sign-off
command's own process was killed in its DRC and LVS with both full
(`runs/signoff_top.rst`). The top's configuration now leaves them out. The
bank's whole run took 30 to 38 minutes here at commit 90abd87 on an idle
machine (3 hours 13 minutes before the bench was split into processes), and the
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
