Whole sign-off of the top
=========================

Whole run
---------

The sign-off command was started in full on the top of the 1.25:1 outline
(layout of commit deed094, started at commit b5b6504 with ``--record``,
``signoff run signoff/fdb_top.toml --record``). After 2 hours 20 minutes the
kernel stopped it for want of memory: its own process held 49 GB of the
machine's 47 GB, one core busy, in the layout decks' step that follows the
power check. It had reported these checks, all passed:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  placement    3 of 3 items passed, 24 s
  PASS  structure    6 of 6 items passed, 37 s
  PASS  antenna      1 of 1 items passed, 571 s
  PASS  grid         7 of 7 items passed, 1022 s
  PASS  bench        11 of 11 items passed, 1696 s
  PASS  crossings    4 of 4 items passed, 1704 s
  PASS  macros       7 of 7 items passed, 1704 s
  PASS  equiv        6 of 6 items passed, 1726 s
  PASS  parasitics   3 of 3 items passed, 1748 s
  PASS  electrical   19 of 19 items passed, 1749 s
  PASS  corners      12 of 12 items passed, 1750 s
  PASS  slack        48 of 48 items passed, 1755 s
  PASS  exceptions   3 of 3 items passed, 3502 s
  PASS  constrained  19 of 19 items passed, 3502 s
  PASS  clocks       10 of 10 items passed, 3503 s
  PASS  sdc          22 of 22 items passed, 3505 s
  PASS  coverage     3 of 3 items passed, 3508 s
  PASS  rtl          6 of 6 items passed, 3524 s
  PASS  gatesim      16 of 16 items passed, 3998 s
  PASS  power        3 of 3 items passed, 6679 s

Routing, DRC, LVS, IR drop and mutants had not reported, and the run wrote
no report and no record.

Checks run apart
----------------

The remaining checks were then run on the same layout, each with ``--only``
and a folder of its own, one at a time where they share the layout decks'
step:

=================  ==========================================================
Check              Result
=================  ==========================================================
routing            PASS, 6 of 6 items, 236 s: no marker of the router's
                   checker, no open, no short, nothing outside the die;
                   6.68e6 um of signal wire
drc, ir, mutants   started together at 03:22 in one run; still running, with
                   no result, when this record was written at 04:40; its own process
                   had been busy on one core for 76 minutes
lvs                started alone, and stopped after 5 minutes so that it
                   would not starve the run above of memory; not run
=================  ==========================================================

Stand-in for DRC
----------------

The kit's KLayout deck was run directly on the top's GDS
(``run_drc.py --path=10_finish.gds --topcell=fdb_top --mp=8 --no_density``,
density left out as sign-off leaves it out). It was stopped after 40 minutes,
when one of its parts held 31 GB and the machine's memory ran short for the
sign-off run beside it. The 32 tables that had finished report no marker:
activ, angle, cont, contbar, copperpillar, forbidden, gatpoly, latchup, lbe,
metal1, metaln, metalslits, mim, npnsubstratetie, offgrid, pad, passiv, pin,
psd, pwellblock, schottkydiode, sealring, solderbump, thickgateox,
topmetal1, topmetal1filler, topmetal2, topmetal2filler, topvia1, topvia2,
via1 and vian. The remaining tables and the extra rules did not finish, so
this is no DRC result for the top.
