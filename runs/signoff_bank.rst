Whole sign-off of the bank
==========================

Layout of commit b0e695f
------------------------

**SIGNOFF PASS** at commit 90abd87, with the bench of f1b6c72 (the last run
below).

The bank was laid out again from the RTL of commit b0e695f, which gates
every SRAM enable with the bank's reset (``runs/repairs_layout.rst``). Its
whole run (``signoff run signoff/fdb_bank.toml -j 6 --record``, 07:29 to
09:48, beside the top's checks) gave **SIGNOFF FAIL**: 24 checks passed,
and bench, coverage, mutants and gate-level runs failed because the
bench did not compile. Verilator made one C++ function of about 260,000
lines from the bench, and its compile ran past sign-off's 60-minute
time-out while four other such compiles shared the machine (one of them,
the gate-level build of the synthesized netlist, was stopped by hand after
29 minutes). The record wrote the layout's figures to ``runs/signoff.csv``
and, with the bench failed, no bench figures.

::

  PASS  slack        42 of 42 items passed, 180 s
  ERROR mutants      0 of 1 items passed, 3691 s
          error run: make had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR bench        0 of 1 items passed, 3747 s
  PASS  lvs          10 of 10 items passed, 4618 s
  PASS  routing      6 of 6 items passed, 6810 s
  PASS  drc          3 of 3 items passed, 7843 s
  PASS  power        3 of 3 items passed, 7876 s
  PASS  ir           2 of 2 items passed, 7954 s
  ERROR gatesim      11 of 12 items passed, 7993 s
  ERROR coverage     1 of 2 items passed, 8211 s
  figures: synth_cells=16881 cell_area_um2=4.3534e+05 power_mw=12.431 setup_slack_ns=0.19027 hold_slack_ns=0.13315
  SIGNOFF FAIL fdb_bank (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

Commit f1b6c72 gives each bench run a process of its own, and the bench
then compiles in minutes. The four checks that need it were run alone on
that bench (``--only bench,coverage,mutants,gatesim -j 4``, 32 minutes), on
the same layout, and passed:

::

  PASS  bench        14 of 14 items passed, 877 s
  PASS  coverage     3 of 3 items passed, 1019 s
  PASS  gatesim      22 of 22 items passed, 1251 s
  PASS  mutants      2 of 2 items passed, 1926 s
  figures: bench_access_latency_max=8 bench_ports_at_line_rate=8 bench_cycles=10152

Coverage is 96.3% of lines and 94.3% of branches, mutants 26 of 30 (86.7%)
and 14 of 20 in control logic (70%, the bar). Among the survivors,
``u_pipe.sram_enable[1]`` held at 1 only adds reads whose captured words
are not used, which no run can see. IR drop is 0.055% on VDD (0.662 mV)
and 0.042% on VSS, against the bank's 2%. Every check of the bank has
passed on this layout, but in two runs.

Two whole runs followed on the bench of f1b6c72, at commit 90abd87 (the
same RTL, layout and bench; later commits change documents only). The
first (``-j 6``, 09:41 to 10:19, 38 minutes with the machine nearly idle)
passed every check but ``record``, because the failed run's record had
left the bench figures out of ``runs/signoff.csv``. The second, with
``--record`` (``-j 8``, 10:20 to 10:50), gave **SIGNOFF PASS**:

::

  PASS  bench        14 of 14 items passed, 520 s
  PASS  coverage     3 of 3 items passed, 949 s
  PASS  power        3 of 3 items passed, 950 s
  PASS  gatesim      22 of 22 items passed, 1004 s
  PASS  ir           2 of 2 items passed, 1007 s
  PASS  mutants      2 of 2 items passed, 1506 s
  PASS  drc          3 of 3 items passed, 1531 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_access_latency_max=8 bench_ports_at_line_rate=8 power_mw=12.431 setup_slack_ns=0.19027 hold_slack_ns=0.13315
  SIGNOFF PASS fdb_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The bank has no goal on the workload's latency; its bench figure of 8
cycles is the top's goal miss (``signoff/pending``).

Rebuilt from committed files at commit 8d263f3
----------------------------------------------

Both levels were rebuilt to GDS from the committed files of commit 8d263f3
in an empty build folder (``make THREADS=8 layout``, 21 minutes for both),
with sign-off version 1.6d. The bank's whole run (``signoff run
signoff/fdb_bank.toml -j 6 --record``, 21:54 to 01:07, 3 hours 13 minutes,
beside the project's own checks and a run of the mutants check alone) gave
**SIGNOFF PASS**, 28 checks passed. Its recorded figures equal those of the
run of 4166cd8 to the last digit (setup +0.23695 ns, hold +0.12616 ns,
11.712 mW, 432,421 um2 of cells), so the record left ``runs/signoff.csv``
unchanged.

::

  PASS  drc          3 of 3 items passed, 8768 s
  PASS  gatesim      20 of 20 items passed, 9856 s
  PASS  mutants      2 of 2 items passed, 10600 s
  PASS  power        3 of 3 items passed, 11532 s
  PASS  ir           2 of 2 items passed, 11588 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fdb_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The mutants check alone (``--only mutants``, as CI's lane runs it) took 54
minutes beside that run and passed.

Bench of ten runs, layouts of commit 1d54444
--------------------------------------------

The bank rebuilt on its grouped port budgets (``runs/fdb_bank_budgets.rst``)
was signed off in full at commit 4166cd8, with the bench's ten runs
(``signoff run signoff/fdb_bank.toml -j 8 --record``, 103 minutes beside the
top's run). Every check passed, and the record renewed the bank's figures in
``runs/signoff.csv``: setup +0.237 ns, hold +0.126 ns, IR drop 0.061%,
coverage 96.3% of lines and 94.3% of branches, mutants 26 of 30 and 15 of 20,
workload power 11.71 mW.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  placement    3 of 3 items passed, 9 s
  PASS  structure    6 of 6 items passed, 13 s
  PASS  grid         7 of 7 items passed, 21 s
  PASS  antenna      1 of 1 items passed, 24 s
  PASS  crossings    2 of 2 items passed, 34 s
  PASS  parasitics   3 of 3 items passed, 42 s
  PASS  corners      12 of 12 items passed, 43 s
  PASS  electrical   19 of 19 items passed, 44 s
  PASS  slack        42 of 42 items passed, 44 s
  PASS  macros       7 of 7 items passed, 1879 s
  PASS  equiv        6 of 6 items passed, 1902 s
  PASS  rtl          6 of 6 items passed, 1922 s
  PASS  lvs          10 of 10 items passed, 1988 s
  PASS  routing      6 of 6 items passed, 3854 s
  PASS  exceptions   3 of 3 items passed, 4040 s
  PASS  clocks       10 of 10 items passed, 4040 s
  PASS  constrained  19 of 19 items passed, 4040 s
  PASS  bench        13 of 13 items passed, 4042 s
  PASS  sdc          22 of 22 items passed, 4042 s
  PASS  drc          3 of 3 items passed, 4200 s
  PASS  power        3 of 3 items passed, 5844 s
  PASS  coverage     3 of 3 items passed, 5860 s
  PASS  ir           2 of 2 items passed, 5871 s
  PASS  gatesim      20 of 20 items passed, 6075 s
  PASS  mutants      2 of 2 items passed, 6158 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fdb_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

A whole run at commit f5434d6 was stopped before its end, since the conflict
run of that commit failed its own plan check under sign-off's simulator.

Outline of 1.25:1 (commit deed094)
----------------------------------

The bank was rebuilt at its new outline (1,565.28 x 966.00 um, commit
deed094) and the sign-off command was run on it in full
(``signoff run signoff/fdb_bank.toml``). Every check passed but the record:
the figures of ``runs/signoff.csv`` were written from the earlier outline,
and the wire length (2.117e6 um against 2.209e6) and the workload's power
(12.49 mW against 11.97) moved by more than 2%.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  placement    3 of 3 items passed, 9 s
  PASS  structure    6 of 6 items passed, 9 s
  PASS  grid         7 of 7 items passed, 16 s
  PASS  antenna      1 of 1 items passed, 24 s
  PASS  crossings    2 of 2 items passed, 32 s
  PASS  macros       7 of 7 items passed, 36 s
  PASS  parasitics   3 of 3 items passed, 39 s
  PASS  corners      12 of 12 items passed, 40 s
  PASS  electrical   19 of 19 items passed, 41 s
  PASS  slack        42 of 42 items passed, 41 s
  PASS  equiv        6 of 6 items passed, 43 s
  PASS  exceptions   3 of 3 items passed, 145 s
  PASS  clocks       10 of 10 items passed, 145 s
  PASS  constrained  19 of 19 items passed, 145 s
  PASS  sdc          22 of 22 items passed, 146 s
  PASS  rtl          6 of 6 items passed, 1229 s
  PASS  bench        11 of 11 items passed, 1234 s
  PASS  lvs          10 of 10 items passed, 1243 s
  PASS  routing      6 of 6 items passed, 1291 s
  PASS  coverage     3 of 3 items passed, 1294 s
  PASS  mutants      2 of 2 items passed, 1685 s
  PASS  drc          3 of 3 items passed, 1729 s
  PASS  gatesim      16 of 16 items passed, 2330 s
  PASS  power        3 of 3 items passed, 2342 s
  PASS  ir           2 of 2 items passed, 2370 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       17 of 19 items passed, 0 s
  SIGNOFF FAIL fdb_bank (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

The whole run was then repeated with ``--record`` at commit b5b6504 (same
layout, documents and ``signoff/pending`` changed only). It wrote the
figures to ``runs/signoff.csv`` (written by the sign-off command, not by
hand) and gave the verdict:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  placement    3 of 3 items passed, 14 s
  PASS  structure    6 of 6 items passed, 14 s
  PASS  grid         7 of 7 items passed, 20 s
  PASS  antenna      1 of 1 items passed, 32 s
  PASS  crossings    2 of 2 items passed, 39 s
  PASS  macros       7 of 7 items passed, 44 s
  PASS  parasitics   3 of 3 items passed, 45 s
  PASS  corners      12 of 12 items passed, 46 s
  PASS  electrical   19 of 19 items passed, 47 s
  PASS  slack        42 of 42 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 51 s
  PASS  exceptions   3 of 3 items passed, 145 s
  PASS  clocks       10 of 10 items passed, 146 s
  PASS  constrained  19 of 19 items passed, 146 s
  PASS  sdc          22 of 22 items passed, 154 s
  PASS  rtl          6 of 6 items passed, 1297 s
  PASS  bench        11 of 11 items passed, 1386 s
  PASS  lvs          10 of 10 items passed, 1430 s
  PASS  routing      6 of 6 items passed, 1430 s
  PASS  coverage     3 of 3 items passed, 1439 s
  PASS  mutants      2 of 2 items passed, 1803 s
  PASS  drc          3 of 3 items passed, 1814 s
  PASS  gatesim      16 of 16 items passed, 2374 s
  PASS  power        3 of 3 items passed, 2480 s
  PASS  ir           2 of 2 items passed, 2506 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fdb_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=================================  ===========================  ===========================
Figure                             1.12:1 outline (32e0c29)     1.25:1 outline (deed094)
=================================  ===========================  ===========================
setup slack, slow corner           +0.468 ns                    +0.493 ns
hold slack, fast corner            +0.132 ns                    +0.124 ns
clock latency, slow corner         1.400 ns                     1.307 ns
clock skew                         0.130 ns                     0.146 ns
port skew                          0.078 ns                     0.076 ns
static IR drop                     0.056%                       0.067%
power, workload                    11.97 mW                     12.49 mW
wire length                        2.209e6 um                   2.117e6 um
placed cells                       23,219                       23,225
utilization after placement        59.6%                        59.7%
lines, branches covered            96.3%, 94.3%                 96.3%, 94.3%
mutants, all and control           26 of 30, 15 of 20           26 of 30, 15 of 20
DRC and router violations          0                            0
=================================  ===========================  ===========================

Outline of 1.12:1 (commit 32e0c29)
----------------------------------

The bank of the earlier outline, with the record that the run of commit
3c3dee2 had written, gave SIGNOFF PASS at commit 32e0c29:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 3 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  placement    3 of 3 items passed, 11 s
  PASS  structure    6 of 6 items passed, 13 s
  PASS  grid         7 of 7 items passed, 18 s
  PASS  antenna      1 of 1 items passed, 32 s
  PASS  crossings    2 of 2 items passed, 43 s
  PASS  macros       7 of 7 items passed, 49 s
  PASS  parasitics   3 of 3 items passed, 51 s
  PASS  corners      12 of 12 items passed, 51 s
  PASS  electrical   19 of 19 items passed, 52 s
  PASS  slack        42 of 42 items passed, 53 s
  PASS  equiv        6 of 6 items passed, 59 s
  PASS  exceptions   3 of 3 items passed, 164 s
  PASS  constrained  19 of 19 items passed, 165 s
  PASS  clocks       10 of 10 items passed, 169 s
  PASS  sdc          22 of 22 items passed, 173 s
  PASS  rtl          6 of 6 items passed, 1217 s
  PASS  routing      6 of 6 items passed, 1301 s
  PASS  lvs          10 of 10 items passed, 1358 s
  PASS  bench        11 of 11 items passed, 1368 s
  PASS  coverage     3 of 3 items passed, 1387 s
  PASS  mutants      2 of 2 items passed, 1817 s
  PASS  drc          3 of 3 items passed, 1821 s
  PASS  gatesim      16 of 16 items passed, 2492 s
  PASS  power        3 of 3 items passed, 2516 s
  PASS  ir           2 of 2 items passed, 2545 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fdb_bank: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
