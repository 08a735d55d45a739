Whole sign-off of the top
=========================

The sign-off command was started in full on the top of commit 81ba243
(``signoff run signoff/fdb_top.toml``), after the bank's whole run. After
two and a half hours it had reported these checks; routing, DRC, LVS, IR
drop and mutants had not finished when this record was written, and their
results are not known.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  placement    3 of 3 items passed, 18 s
  PASS  structure    6 of 6 items passed, 32 s
  PASS  grid         7 of 7 items passed, 191 s
  FAIL  antenna      0 of 1 items passed, 516 s
  PASS  bench        10 of 10 items passed, 1783 s
  PASS  macros       7 of 7 items passed, 1794 s
  PASS  crossings    4 of 4 items passed, 1800 s
  PASS  equiv        6 of 6 items passed, 1821 s
  PASS  parasitics   3 of 3 items passed, 1835 s
  PASS  electrical   19 of 19 items passed, 1839 s
  PASS  corners      12 of 12 items passed, 1841 s
  PASS  slack        48 of 48 items passed, 1843 s
  PASS  exceptions   3 of 3 items passed, 3741 s
  PASS  rtl          6 of 6 items passed, 3743 s
  PASS  clocks       10 of 10 items passed, 3743 s
  PASS  constrained  19 of 19 items passed, 3744 s
  PASS  sdc          22 of 22 items passed, 3745 s
  PASS  coverage     3 of 3 items passed, 3746 s
  PASS  gatesim      14 of 14 items passed, 3752 s
  PASS  power        3 of 3 items passed, 7385 s

The antenna check names three nets at bank inputs:

::

  fail nets: 3 nets break an antenna rule: net13348 on Metal2 at
  u_bank3/req_data[43] (ratio 203.07, at most 200.00), net3684 on Metal2 at
  u_bank2/req_data[457] (ratio 268.68, at most 200.00), net4808 on Metal2 at
  u_bank3/req_mask[52] (ratio 232.95, at most 200.00)

Each of these nets drives the same request bit of two banks across the
band, and a diode stands beside each bank pin. In the check's report the
diode first counts at Metal4 (the required ratio rises to 40,308 there), so
the Metal2 piece at the failing pin reaches the diode only through a higher
layer and stands alone against the bank's gate area while Metal2 is
etched. The router's own antenna check reads no violation on this layout,
so the flow did not repair them. The routing check had also found 63
spacing markers on Metal2 and Metal4 in one tile of the band's center
(tile37), where the router's check reads none; its verdict was not out.
