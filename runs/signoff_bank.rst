Whole sign-off of the bank
==========================

The bank of commit b735be0 (flow and RTL unchanged at 81ba243) was rebuilt
from synthesis to its final stage and views, and the sign-off command was run
on it in full (``signoff run signoff/fdb_bank.toml``). Every check but the
mutants passed; the record waits for a passing run.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 3 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  placement    3 of 3 items passed, 14 s
  PASS  structure    6 of 6 items passed, 15 s
  PASS  grid         7 of 7 items passed, 31 s
  PASS  antenna      1 of 1 items passed, 34 s
  PASS  crossings    2 of 2 items passed, 46 s
  PASS  parasitics   3 of 3 items passed, 52 s
  PASS  corners      12 of 12 items passed, 54 s
  PASS  electrical   19 of 19 items passed, 55 s
  PASS  slack        42 of 42 items passed, 56 s
  PASS  exceptions   3 of 3 items passed, 175 s
  PASS  clocks       10 of 10 items passed, 175 s
  PASS  constrained  19 of 19 items passed, 175 s
  PASS  sdc          22 of 22 items passed, 191 s
  PASS  rtl          6 of 6 items passed, 270 s
  PASS  bench        10 of 10 items passed, 288 s
  PASS  equiv        6 of 6 items passed, 292 s
  PASS  macros       7 of 7 items passed, 293 s
  PASS  coverage     3 of 3 items passed, 304 s
  PASS  routing      6 of 6 items passed, 370 s
  PASS  lvs          10 of 10 items passed, 379 s
  PASS  gatesim      14 of 14 items passed, 553 s
  PASS  power        3 of 3 items passed, 576 s
  PASS  ir           2 of 2 items passed, 618 s
  OPEN  mutants      0 of 2 items passed, 677 s
  PASS  drc          3 of 3 items passed, 774 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF OPEN fdb_bank (not signed off): 27 passed; open: mutants, record; not applicable: frozen, rebuilt, levels, goals, faults

Mutants:

::

  fail all: 56.667 % (at least 85), 17 of 30 caught
  fail control: 35 % (at least 70), 7 of 20 caught

Most survivors change the same-word ordering between requesters (an entry's
recorded dependency on another queue's older entry to the same word, for
particular pairs of queues and slots), the write class of a head, and the
checks made on a forwarded entry. The bench's ordering run sweeps only a few
port pairs, so these go unobserved; they stand in ``signoff/pending``.

==============================  ==============
Figure                          Value
==============================  ==============
setup slack, slow corner        +0.468 ns
hold slack                      +0.132 ns
clock latency, slow corner      1.400 ns
clock skew                      0.130 ns
port skew                       0.078 ns
static IR drop                  0.056%
power, workload                 11.97 mW
synthesized cells               16,919
placed cells                    23,219
utilization after placement     59.6%
lines, branches covered         96.3%, 94.3%
DRC and router violations       0
==============================  ==============

Run with the sharper bench
--------------------------

At commit 3c3dee2 (the bench's pairs run added, RTL and layout unchanged)
the whole sign-off was run again with ``--record``:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  placement    3 of 3 items passed, 13 s
  PASS  structure    6 of 6 items passed, 16 s
  PASS  grid         7 of 7 items passed, 24 s
  PASS  antenna      1 of 1 items passed, 36 s
  PASS  design       14 of 14 items passed, 52 s
  PASS  crossings    2 of 2 items passed, 55 s
  PASS  macros       7 of 7 items passed, 58 s
  PASS  parasitics   3 of 3 items passed, 58 s
  PASS  electrical   19 of 19 items passed, 62 s
  PASS  corners      12 of 12 items passed, 62 s
  PASS  slack        42 of 42 items passed, 63 s
  PASS  equiv        6 of 6 items passed, 67 s
  PASS  exceptions   3 of 3 items passed, 186 s
  PASS  clocks       10 of 10 items passed, 187 s
  PASS  constrained  19 of 19 items passed, 187 s
  PASS  sdc          22 of 22 items passed, 201 s
  PASS  rtl          6 of 6 items passed, 1292 s
  PASS  routing      6 of 6 items passed, 1381 s
  PASS  bench        11 of 11 items passed, 1383 s
  PASS  coverage     3 of 3 items passed, 1391 s
  PASS  lvs          10 of 10 items passed, 1417 s
  PASS  drc          3 of 3 items passed, 1743 s
  PASS  mutants      2 of 2 items passed, 1771 s
  PASS  power        3 of 3 items passed, 2355 s
  PASS  ir           2 of 2 items passed, 2384 s
  PASS  gatesim      16 of 16 items passed, 2391 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       0 of 1 items passed, 0 s

Every check passed; the mutant check caught 26 of 30 and 15 of 20 control
mutants. The record check failed only because ``signoff/pending`` still held
the row for the record, which this run wrote to ``runs/signoff.csv`` (written
by the sign-off command, not by hand). The row was then removed. A further
whole run without that row, which would give the verdict, has not been made.
