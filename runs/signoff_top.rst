Whole sign-off of the top
=========================

Layout of commit b0e695f, checks run one at a time
--------------------------------------------------

Both levels were laid out from the RTL of commit b0e695f
(``runs/repairs_layout.rst``). The top's checks were run in four runs of
single checks, each with its own ``--out``, beside the bank's whole run.
The first bench of these layouts was built from one Verilator function of
260,000 lines and did not compile within sign-off's time-out, so the
bench-based checks were run again on the bench of commit f1b6c72, in which
each run has its own process.

==========================================  =====================  =======  =========================
Run                                         Checks                 Time     Result
==========================================  =====================  =======  =========================
``--only slack,electrical -j 2``            2                      8 min    pass
``--only lock,design,...,sdc -j 3``         18                     37 min   pass
``--only bench,goals,coverage,mutants,``    5                      37 min   goals fail, 4 pass
``gatesim -j 4`` (bench of f1b6c72)
``--only power,ir -j 4 -D bank_run=...``    2                      11 min   pass
``drc``, ``lvs``                            not run
``levels``                                  only in a whole run
==========================================  =====================  =======  =========================

::

  PASS  slack        48 of 48 items passed, 482 s
  figures: period_ns=8 setup_slack_ns=0.69193 hold_slack_ns=0.099694
  PASS  coverage     3 of 3 items passed, 852 s
  PASS  bench        14 of 14 items passed, 868 s
  PASS  gatesim      22 of 22 items passed, 1282 s
  PASS  mutants      2 of 2 items passed, 2229 s
  FAIL  goals        1 of 2 items passed, 0 s
          fail bench_access_latency_max: 8 (at most 7)
  figures: synth_cells=44142 die_area_um2=8.0533e+06 core_area_um2=1.9175e+06 cell_area_um2=1.1322e+06 wire_length_um=6.8538e+06

Power and IR drop read the report of the bank's whole run on the same
layout (``-D bank_run=build/signoff_bank``), whose power and IR checks
passed: 118.59 mW for the top with each bank at its own 12.43 mW, and IR
drop 0.163% on VDD (1.96 mV at ``u_station_south1.port_buffer_43``) and
0.120% on VSS, against the top's 1%. DRC and LVS were not run: LVS alone
took 3 h 20 min on the previous layout, and DRC did not start its deck
there.

The goal fails on the sustained workload, which now has host image writes
during the traffic and image words shared between ports. Sign-off's run of
it (seed 1, Verilator) answers one lookup or read in 8 cycles with LATE 0.
The row ``fdb_top:goals:bench_access_latency_max`` in ``signoff/pending``
lists it; it was added after this run had started, so the run reports FAIL
where it would now report the goal as pending. Coverage is 97.4% of lines
and 95.1% of branches, mutants 27 of 30 and 17 of 20. No better test was
written for the six survivors in this session, so they stand as misses of
the bench:

::

  survivor 13 (all): rtl/fdb_port.sv:379: u_port6.u_context.check_last stuck at 0 [...] u_port6.u_readbuf.check_last
  survivor 20 (all): rtl/fdb_port_context.sv:212: u_port3.u_context.pending_tag[11] stuck at 0
  survivor 23 (all): rtl/fdb_bank_queue.sv:239: u_bank1.u_queue7.head_target_q is never reset
  survivor 95 (control): rtl/fdb_bank_queue.sv:191: u_bank3.u_arbiter.grant_slot[7] stuck at 1 [...] depend_q
  survivor 99 (control): rtl/fdb_port_issue.sv:101: '&ticket_busy' stuck at 0, in the logic of u_port7.u_issue.id_free
  survivor 108 (control): rtl/fdb_bank_queue.sv:191: u_bank2.u_arbiter.grant_slot[0] inverted [...] depend_q

Survivor 13 is the read buffer's view of the frame's end: the ``cuts`` run
does not catch it, because the datagram's end at the same byte releases the
same slots.

Layout of commit c9d831b rebuilt at commit 4828ea1, checks run one at a time
----------------------------------------------------------------------------

Both levels were rebuilt from the committed files of commit 4828ea1 in an
empty build folder (``make THREADS=8 layout``, 15:26 to 15:47). The top's
checks that its whole runs had not reached were then run as runs of their
own, each with its own ``--out``, so that each builds its layout in a
process of its own.

Routing (``signoff run signoff/fdb_top.toml --only routing -j 2``, 15:47 to
16:01) passed. The router's checker ran in two tilings of the die (its
scripts' tile sizes of 37 and 46.3, gcells of 5.285 and 6.614 um). The
first tiling's reports mark the same 95 places as before (62 and 33), the
second's 69 others (34 and 35); no place is marked in both, and the check's
list of violations is empty. Sign-off asks for the pending row to be
removed, and it was:

::

  PASS  routing      6 of 6 items passed, 821 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
          note: nothing fails under the pending row fdb_top:routing:rules in signoff 1.6d: remove the row if its fault is mended
  figures: wire_length_um=6.8214e+06

The top's DRC, LVS, power and IR drop read the bank's report. For these
runs the bank's report came from a run of the bank's four checks that read
the layout (``signoff run signoff/fdb_bank.toml --only drc,lvs,power,ir -j
6``, 15:48 to 16:41, named to the top with ``-D
bank_run=build/signoff_bank_part``), on the same bank GDS and RTL:

::

  PASS  lvs          10 of 10 items passed, 1523 s
  PASS  drc          3 of 3 items passed, 2372 s
  PASS  power        3 of 3 items passed, 3152 s
  PASS  ir           2 of 2 items passed, 3156 s
  figures: power_mw=11.712

The top's power and IR drop (``--only power,ir -D
bank_run=build/signoff_bank_part -j 4``, 16:46 to 17:47) passed, with
114.07 mW on the workload (each bank counted with the 11.71 mW of its own
run) and 0.169% (2.0 mV) of static drop:

::

  PASS  power        3 of 3 items passed, 3320 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each fdb_bank counts with the 11.71 mW of its own run
  PASS  ir           2 of 2 items passed, 3632 s
          note: static, with ideal supplies: VDD over its 126 pin shapes on TopMetal2; VSS over its 126 pin shapes on TopMetal2
  figures: power_mw=114.07

The mutants check (``--only mutants -j 4``, 15:48 to 16:52) passed with 27
of 30 (90%) and 17 of 20 of the control draw (85%), the figures of the run
on the layout of 1d54444. Its first draw's survivors are 13, 20 and 23, as
listed below; the control draw's are 94, 98 and 106 (two single bits of an
arbiter's grant as the clear of one dependency bit, and one port's ticket
busy reduction stuck at 0):

::

  PASS  mutants      2 of 2 items passed, 3847 s
          note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  figures: mutants_percent=90.0, control_mutants_percent=85.0

DRC (``--only drc``) and LVS (``--only lvs``), each with ``-D
bank_run=build/signoff_bank_part -j 4``, started at 16:46. Stack samples
of each process at 17:00 and 18:30 found it in the command's own step that
copies the GDS's loose shapes, layer by layer, into one cell, with all
placed cells left out; each run builds that copy more than once (first to
hold the GDS to the database, then for the black boxes' origins). KLayout's
recursive shape iterator, timed by hand on a copy of the top's GDS in the
same way (the database's cells left out), took 328 s for Metal2, 101 s for
Metal3 and 2.3 s for Metal4; with all cells left out, Metal2 still took
262 s. With the three SRAM instances taken out of the copy's bank cell it
took 2.0 s; with the bank's 232,538 via or 74,169 cell instances taken out
instead, it still took 251 to 253 s. On the bank's own GDS, with the same
SRAMs one level lower, it took 1.2 s. The time therefore comes from the
kit's SRAM hierarchy (seven levels) below the four unselected bank
instances, not from the size of the top's own routing, and is paid in each
layer of each copy.

LVS passed at 20:06, 3 hours 20 minutes after its start, the kit's
extraction and comparison taking the last part of it:

::

  PASS  lvs          10 of 10 items passed, 11972 s
          note: black boxes, not checked inside: fdb_bank (passed in build/signoff_bank_part/report.json)

  gds/wires      0 shapes of the database are missing from the GDS
  gds/cells      0 cells differ between the GDS and the database
  gds/macros     0 macros differ from their own GDS files
  macro/fdb_bank 0 faults at the macro's edge
  opens          0 opens
  shorts         0 shorts
  top/fdb_top    compared 143671 instances, 56089 nets and 904 ports

DRC had no result when this record was written. At 20:15 it was still in
the command's own preparation of its layout (merging shapes around the
black boxes), its folder empty and its process at 4.0 GB. From 20:35 that
process grew by 2 to 5 GB a minute, to the machine's 47 GB at 20:43, and
then into swap: at 21:38, 4 hours 52 minutes in, it held 43.6 GB resident
with 63 GB of swap in use, in the same step, and the kit's deck had not
started. This is the growth that the whole run at 60ec7da showed from
11:15 on. Sign-off's DRC of the top has therefore not been seen to start
its deck on this machine, with 94 GB of swap given.


Layout of commit c9d831b, run at commit 60ec7da
-----------------------------------------------

The whole run (``signoff run signoff/fdb_top.toml -j 14 --record``) started
at 06:07 on the layout rebuilt at commit 8d263f3 (the same as c9d831b's),
with the bank's report of its SIGNOFF PASS from the run at 8d263f3 still in
place. Commit 60ec7da gives the top's tools three times their default
time-outs (``patience = 3``). The checks that had reported at 11:07,
5 hours in, all passed:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  placement    3 of 3 items passed, 31 s
  PASS  structure    6 of 6 items passed, 62 s
  PASS  grid         7 of 7 items passed, 408 s
  PASS  antenna      1 of 1 items passed, 408 s
  PASS  bench        13 of 13 items passed, 4164 s
  PASS  macros       7 of 7 items passed, 4165 s
  PASS  crossings    4 of 4 items passed, 4190 s
  PASS  equiv        6 of 6 items passed, 4217 s
  PASS  parasitics   3 of 3 items passed, 4274 s
  PASS  electrical   19 of 19 items passed, 4276 s
  PASS  corners      12 of 12 items passed, 4315 s
  PASS  slack        48 of 48 items passed, 4350 s
  PASS  coverage     3 of 3 items passed, 4460 s
  PASS  exceptions   3 of 3 items passed, 8077 s
  PASS  clocks       10 of 10 items passed, 8079 s
  PASS  constrained  19 of 19 items passed, 8079 s
  PASS  rtl          6 of 6 items passed, 8080 s
  PASS  sdc          22 of 22 items passed, 8081 s
  PASS  gatesim      20 of 20 items passed, 15407 s
  PASS  power        3 of 3 items passed, 15883 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each fdb_bank counts with the 11.71 mW of its own run

Still running then: routing, DRC, LVS, IR drop, mutants and activity. The
routing check's two reports, written at 07:28 and 08:23, mark 95
places (62 and 33) that are metal all through; they stand in
``signoff/pending`` as a tool row, with the project's metal check in their
place (``runs/checks.rst``), so the rules item of the routing check will
fail. DRC's folder was made at 07:21 and was still empty: two samples of the
command's own process (at 10:00 and 11:05) found it building the layout for
DRC and LVS, the routing's shorts and opens and the IR drop's grid inside
its own interpreter, one thread at a time, with the other checks' threads
waiting for it, and one core busy. The machine's memory in use peaked at
18.2 GB of 47 GB, the project's own checks beside it included (sampled each
minute).

From 11:15 the command's own process grew by about 2 GB a minute, to 47 GB
resident with the machine's memory full; a second swap file of 30 GB was
added at 11:35. At 14:14, 8 hours 7 minutes in, it held 44.9 GB resident
with 68.7 GB of swap in use, no further check had reported and no tool of
its own was running. The session's end stops it before its verdict.

Layout of commit c9d831b rebuilt at commit 8d263f3, main DRC rules only, first run
----------------------------------------------------------------------------------

Both levels were rebuilt from the committed files of commit 8d263f3 in an
empty build folder. The top's layout gives the same figures as that of
c9d831b: sign-off's slack check run apart (``--only slack,electrical``)
+0.78125 ns setup and +0.098843 ns hold, ``make targets-check`` 87 of 87
rows, flat timing +0.060 ns setup and +0.056 ns hold, the scan shift through
24 chains and the reset check passing.

Since commit c57d104 the top's configuration runs the kit's main DRC rules
without its extra ones (``[decks] extra_rules = false``), as sign-off's
release bars run them on a block of over 10,000 cells. With the extra rules,
the run below on the same layout ran out of memory inside DRC and LVS. The
bank still runs them.

The whole run (``signoff run signoff/fdb_top.toml -j 8 --record``) started
at 01:07, as soon as the bank's whole run (``runs/signoff_bank.rst``) had
written its report of SIGNOFF PASS. When this record was written, at 03:04,
1 hour 57 minutes in, 15 checks had passed and none had failed. The
machine's memory in use had peaked at 11.8 GB of 47 GB, with no swap used
(sampled each minute). DRC, LVS, bench, coverage, mutants, gate-level runs,
rtl, routing, sdc, power, IR drop, macros, exceptions, clocks, constrained
and levels had not reported. At 05:11, 4 hours 4 minutes in, no further
check had reported; DRC's folder had been made at 02:22 and was still empty,
LVS had none, and memory in use had stayed under 17 GB. The session's end
stops the run before its verdict. The 15 checks that had reported:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    6 of 6 items passed, 65 s
  PASS  antenna      1 of 1 items passed, 4147 s
  PASS  placement    3 of 3 items passed, 4148 s
  PASS  crossings    4 of 4 items passed, 4220 s
  PASS  parasitics   3 of 3 items passed, 4293 s
  PASS  electrical   19 of 19 items passed, 4293 s
  PASS  corners      12 of 12 items passed, 4306 s
  PASS  slack        48 of 48 items passed, 4308 s
  PASS  grid         7 of 7 items passed, 4327 s
  PASS  equiv        6 of 6 items passed, 4350 s


Top layout of commit c9d831b
----------------------------

The whole run at commit c9d831b (``signoff run signoff/fdb_top.toml -j 8
--record``, started at 16:04 with the bank's report of its PASS in place)
was killed by the kernel's out-of-memory killer 2 hours 46 minutes in. The
sign-off command's own process then held 44.4 GB resident, 123.5 GB of
virtual memory, with the machine's 47 GB of swap full; its resident size had
been 32 GB 20 minutes earlier. DRC and LVS were running inside it; they had
started at 16:33 and 17:57 and written nothing. No report was written and
nothing was recorded to ``runs/signoff.csv``. The 18 checks that had
reported all passed:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  placement    3 of 3 items passed, 17 s
  PASS  structure    6 of 6 items passed, 32 s
  PASS  antenna      1 of 1 items passed, 669 s
  PASS  grid         7 of 7 items passed, 2213 s
  PASS  equiv        6 of 6 items passed, 3363 s
  PASS  parasitics   3 of 3 items passed, 3367 s
  PASS  electrical   19 of 19 items passed, 3370 s
  PASS  corners      12 of 12 items passed, 3371 s
  PASS  slack        48 of 48 items passed, 3374 s
  PASS  crossings    4 of 4 items passed, 3380 s
  PASS  bench        13 of 13 items passed, 6778 s
  PASS  macros       7 of 7 items passed, 6782 s
  PASS  exceptions   3 of 3 items passed, 6785 s
  PASS  clocks       10 of 10 items passed, 6788 s
  PASS  constrained  19 of 19 items passed, 6788 s

Not reached: coverage, mutants, gatesim, rtl, routing, sdc, power, ir, drc,
lvs, levels, goals, faults and record. Sign-off's slack check on the same
layout, run apart before (``--only slack,electrical,antenna,grid``), gave
+0.781 ns setup and +0.099 ns hold.

The checks not reached were then started in two runs of their own:
``--only drc -j 1`` and ``--only gatesim,coverage,mutants -j 4``
(both at 18:55). Neither had reported when both were stopped at 20:50 to
land this record; the DRC run's process then held 4.8 GB and was growing,
and the mutants check had reached its mutated netlist.

The kit's own DRC deck (its ``run_drc.py`` in four parts, 15 threads each)
was tried beside them as a stand-in for sign-off's DRC; within 16 minutes it
held about 40 GB between its parts, and it was stopped before it could push
the sign-off runs out of memory. It gave no result.

Layouts of commit 1d54444
-------------------------

The whole run at commit 4166cd8 (``signoff run signoff/fdb_top.toml -j 8
--record``, started at 09:04, 25 minutes after the bank's whole run) passed
25 checks. Power, IR drop, DRC, LVS and levels read the bank's report, and
the top reached them before the bank's run had written it, so each was an
error (``macro.report: there is no file build/signoff_bank/report.json``).
The record wrote the top's figures to ``runs/signoff.csv``.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  placement    3 of 3 items passed, 15 s
  PASS  structure    6 of 6 items passed, 25 s
  PASS  antenna      1 of 1 items passed, 460 s
  PASS  grid         7 of 7 items passed, 521 s
  PASS  equiv        6 of 6 items passed, 3329 s
  PASS  parasitics   3 of 3 items passed, 3337 s
  PASS  electrical   19 of 19 items passed, 3338 s
  PASS  corners      12 of 12 items passed, 3340 s
  PASS  slack        48 of 48 items passed, 3342 s
  PASS  crossings    4 of 4 items passed, 3349 s
  ERROR lvs          2 of 3 items passed, 3366 s
  ERROR drc          2 of 3 items passed, 3366 s
  PASS  rtl          6 of 6 items passed, 3422 s
  PASS  routing      6 of 6 items passed, 3482 s
  PASS  macros       7 of 7 items passed, 4961 s
  PASS  bench        13 of 13 items passed, 5389 s
  PASS  coverage     3 of 3 items passed, 5401 s
  PASS  exceptions   3 of 3 items passed, 5588 s
  PASS  clocks       10 of 10 items passed, 5589 s
  PASS  constrained  19 of 19 items passed, 5589 s
  PASS  sdc          22 of 22 items passed, 5590 s
  ERROR power        0 of 1 items passed, 7097 s
  ERROR ir           0 of 1 items passed, 7097 s
  PASS  gatesim      20 of 20 items passed, 7108 s
  PASS  mutants      2 of 2 items passed, 7589 s
  ERROR levels       0 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fdb_top (not signed off): 25 passed; failed: power, ir, drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

Coverage was 97.5% of lines and 95.2% of branches; the mutants check caught
27 of 30 (90%) and 17 of 20 of the control draw (85%). The survivors of the
first draw are 13, 20 and 23 below. The five checks that errored were started
again on their own (``--only power,ir,drc,lvs,levels``) once the bank's
report existed, at 11:30; they had no result when this record was written.

Earlier attempts on the same layouts
------------------------------------

The mutants check alone, at commit ec1ab6f with the bench's eight runs of
that time, caught 19 of 30 mutants (63.3%, at least 85% needed); the control
draw passed. The eleven survivors and the new runs written for them:

=====  ==========================================================  ================
Draw   Survivor                                                    Caught by
=====  ==========================================================  ================
0      write ring position 14 of port 3 never stored               stagger
7      one bit of port 7's latency counter logic stuck at 0        stagger
13     port 6's read buffer never sees a frame's last byte         not caught
19     port 2's frame end with its context flag inverted           stagger
20     bit 11 of port 3's pending tag stuck at 0                   not caught
21     port 4's frame end without its context flag                 stagger
22     bank 0's age matrix, one bit stuck at 1                     conflict
23     bank 1's queue 7 head target never reset                    not caught
26     bank 3's queue arrival compare, bit 2 stuck at 0            conflict
27     bank 2's lookup hit flag stuck at 1                         conflict
30     bank 1's queue dependency compare, bit 0 stuck at 1         conflict
=====  ==========================================================  ================

The table's right column comes from the same mutated netlist under
sign-off's simulator, run by hand with the bench of commit 4166cd8; 27 of 30
would then be caught. Mutant 13 changes an output only if the byte after a
frame's last data byte carried the data tag, which never happens; 23 is
reloaded before it is read; 20 needs a lookup that
waits in its port for a credit, which no run makes (``tb/README.rst``).

The whole run at commit f5434d6 (started 06:57 with ``--record``, a second
whole run of the bank beside it) reported drc and lvs as errors after
62 minutes, since the bank's report, which they need for its GDS, did not
exist yet:

::

  ERROR drc          2 of 3 items passed, 3704 s
          error run: macro.report: there is no file build/signoff_bank/report.json

Its bench check also failed: the conflict run stopped on its own plan check
under sign-off's simulator (``bench plan: 1 ordered pairs of ports were not
chained in bank 2``), though it passed under the project's. Both runs were
stopped and the conflict run's chains were fixed (commit 4166cd8).

Layouts of commit deed094
-------------------------

The whole run at commit b5b6504 was killed by the kernel after 2 hours 20
minutes, when the command's own process held 49 GB of the machine's 47 GB
in the layout decks' step. Its 23 checks that had reported all passed. Run
apart, routing passed; DRC, LVS, IR drop and mutants gave no result on that
layout. The kit's DRC deck run directly found no marker in the 32 of its
tables that finished, which is no DRC result. The machine now has 48 GB of
swap beside its memory.
