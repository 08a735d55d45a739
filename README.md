# Cressida-FDB

Cressida-FDB is the frame-ID forwarding table of an eight-port gigabit
industrial switch, on IHP SG13G2 at 125 MHz. Eight port pipelines parse
PROFINET RT frame IDs and EtherCAT datagram headers, look them up in a
2,048-entry table, splice process-image bytes into EtherCAT datagrams and pass
every frame on after a fixed delay of 15 cycles. The table and the 32 KB
process image sit in four identical bank partitions (`fdb_bank`, three
512x64 SRAMs each) around a crossbar top (`fdb_top`).

The design is **not signed off**: no level has given SIGNOFF PASS yet. The
open items stand in `signoff/pending` and in the table below.

![Placed top: four mirrored banks around the band of ports, crossbar and management unit](runs/fdb_top_place.png)

The picture is the top's placement density from the run in
`runs/fdb_top_place.rst`, on an earlier synthesized top.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup and image read latency, sustained workload | at most 7 cycles | 6 cycles | bench, test=workload, Verilator | dd5d291 |
| Ports at line rate, sustained workload | 8 | 8 | bench, test=workload, Verilator | dd5d291 |
| Bench runs (7) on RTL | all pass | all pass in Verilator and in the simulator | bench runs of this session | dd5d291 |
| Bank setup, slow corner, 8.0 ns, 5% OCV, 240 ps | slack >= 0 | +0.129 ns | bank sign-off timing, `runs/fdb_bank_depth3_route.rst` | aded3a1 |
| Bank hold, slow and fast | slack >= 0 | +0.105 ns | same | aded3a1 |
| Bank static IR drop | 2% of the 3% budget | 0.058% | bank whole sign-off, same record | aded3a1 |
| Bank DRC and LVS | clean | clean | same | aded3a1 |
| Top cells | at most 48,000 | 44,286 synthesized | top synthesis | 1a3a57f |
| Top setup, placed | slack >= 0 | +1.007 ns func slow, hold +0.257 ns, on the global route's wires (estimate; -1.14 ns at synthesis on its wire model) | top 7_place | 1a3a57f |
| Top routed, flat timing across both levels | met | not measured on the current netlist | open | |
| Frame-buffer bus | exactly 2 cycles each way | two station registers a direction; the bench checks the delay | bench | dd5d291 |
| Mutants | 26 of 30 killed | 19 of 30 (bank) | bank whole sign-off | aded3a1 |
| Coverage | 90% of lines and branches | not measured at RTL freeze | open | |

The bank figures of commit aded3a1 come from the bank before the arbiter
change of dd5d291 (writes that have waited two cycles join the lookups and
reads). The bank has been rebuilt to its final stage on that change; its
sign-off has not been read at the time of this README.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the design review table (`doc/design_review.rst`), the protocol and pipeline
models (`make model`), the RTL of every unit at full size, the testbench with
seven runs, and the bank's layout to GDS with clean DRC and LVS.

Open: the bank's one table address path (-0.170 ns), the top's routed layout and sign-off on the current netlist, flat timing
across both levels, mutants and coverage, RTL freeze, and the hand-off
views of the top. Each stands in `signoff/pending` with its figure.

## Building

The tools needed are the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`, OpenROAD, KLayout,
Verilator, and the sign-off command `signoff`, which is the project's
sign-off and is required. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: sign-off's lock, design and bench checks on both levels, synthesis, the bank through placement with its placed and floorplan checks, equivalence, and the early sign-off of both levels |
| `make sim PLUSARGS=+test=workload` | one bench run in the simulator |
| `make model` | the Murphi models and the arbiter's cycle model, outside CI |
| `make layout` | both levels to GDS |
| `make signoff` | every level rebuilt to GDS and the sign-off command run on each |
| `make handoff` | the hand-off views under `build/handoff/` |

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
| `doc/` | plan, interface, design review |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
