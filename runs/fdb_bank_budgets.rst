Bank port budgets by pin group
==============================

Cause
-----

``make targets-check`` on the layouts of commit deed094 found every bank
instance outside its port budgets, although flat timing across both levels
met every path. One budget a bus did not describe how the top's paths split
the cycle. The request's control bits (``req_valid``, ``req_op``,
``req_index``) reached the banks within 2.80 ns of the bank's mean clock
arrival, but the payload (``req_mask``, ``req_data``, ``req_id``), which the
crossbar multiplexes from the eight ports after the bank decode, took up to
5.14 ns against a budget of 3.2 ns. On the response side the top needs
``rsp_valid``, ``rsp_requester`` and ``rsp_id`` by 5.37 ns for the
requester decode, the other responses by 3.52 ns. In shift, ``rst_n`` and
``scan_en`` come from the pins through the top's own quarter of the period
and the band, 12.19 ns or 30% of the 40 ns period, against 25%.

Fix
---

The budgets in ``constraints/fdb_bank.sdc`` and ``signoff/fdb_bank.toml`` now
go by pin group, and both levels were rebuilt. The first split (request
control 3.2 ns, payload 5.4 ns, response data 4.0 ns, routing 5.6 ns, commit
a748f2a) moved the top's paths with the new bank views: request control then
arrived at 3.33 ns and the routing outputs were needed by 5.68 ns. The
budgets were then widened where the bank had room at the slow corner (its
request control paths kept +0.44 ns at 3.2 ns, its response paths +0.65 ns at
5.6 ns), to 3.6 ns and 6.0 ns (commit cb9ca98). Responses are held 0.15 ns
(an output delay of -0.15 ns for hold), since the top's response registers
see the clock up to 0.15 ns after the bank's mean arrival; ``rst_n`` keeps a
quarter of the period in function, where it comes from the top's bank reset
register, and both test inputs get 35% in shift.

The rebuilt top failed sign-off's antenna check on five port nets
(``host_in_data[6]``, ``[8]``, ``[28]``, ``[30]`` and ``rst_n``, ratio up to
9,232 against 200), whose wires climb to TopMetal1 in the south channel on
the way to their buffers at the band's edge. The port nets are held against
timing repair, and the antenna repair had left them alone (the router's
warning is in ``tools/router_excerpts.rst``). The hold is now lifted for each
antenna repair, which adds only diodes and bridges (commit 1d54444).

Result
------

=======================================  ====================  ====================
Figure                                   deed094               1d54444
=======================================  ====================  ====================
bank setup, sign-off slack check         +0.493 ns             +0.237 ns
bank hold, sign-off slack check          +0.124 ns             +0.126 ns
top setup, sign-off slack check          +0.784 ns             +0.806 ns
top hold, sign-off slack check           +0.092 ns             +0.098 ns
top antenna, sign-off                    pass                  pass
top router violations                    0                     0
flat setup, slow corner                  +0.317 ns             +0.060 ns
flat hold, fast corner                   +0.064 ns             +0.058 ns
budget rows missed (targets check)       15 of 71              1 of 87
=======================================  ====================  ====================

The one miss left is ``u_bank0``'s request payload, which arrives up to
0.063 ns after its 5.4 ns budget (worst bit ``req_data[471]``, slow corner).
The worst margins of the other groups are in ``runs/checks.rst``. Flat setup
fell by 0.257 ns, since the bank now leaves more of the cycle to the top; it
still meets. The last miss was closed at the top alone (below).

The last payload miss
---------------------

Cause: the path to ``u_bank0``'s ``req_data[471]`` ran from the port's issue
register through four ``sg13g2_buf_1`` cells, each driving 0.11 to 0.24 pF of
wire with slews up to 1.5 ns at the slow corner (flat timing session, func
slow). The bank's timing view checks that pin against the bank's own capture
register, where it had 0.97 ns to spare, so the top's timing repair had no
reason to make the wire faster; the budget is the tighter limit, and the
layout tool did not see it.

Fix (commit c9d831b): the top's route stage tightens the check of each bank
request pin (``req_valid``, ``req_op``, ``req_index``, ``req_mask``,
``req_data``, ``req_id``) in function mode, for the repair only, to what the
pin's budget leaves. The budget counts from the bank's mean clock arrival,
taken as the pin's clock arrival plus the view's insertion delay (the mean
of its shortest and longest clock tree paths at the pin's slew); the view's
insertion is 0.19 ns below the mean arrival inside the bank that flat
timing sees, which stays as margin. The budgets are written from
``signoff/fdb_bank.toml`` by ``scripts/bank_budgets_tcl.py``. Sign-off's
constraints are unchanged. Only the top's 9_route and 10_finish stages were
run again; the bank and its sign-off are untouched.

=======================================  ====================  ====================
Figure                                   1d54444               c9d831b
=======================================  ====================  ====================
top setup, sign-off slack check          +0.806 ns             +0.781 ns
top hold, sign-off slack check           +0.098 ns             +0.099 ns
top router violations                    0                     0
flat setup, slow corner                  +0.060 ns             +0.060 ns
flat hold, fast corner                   +0.058 ns             +0.056 ns
request payload, worst budget margin     -0.063 ns (u_bank0)   +0.537 ns (u_bank0)
request control, worst budget margin     +0.217 ns (u_bank0)   +0.614 ns (u_bank1)
budget rows missed (targets check)       1 of 87               0 of 87
=======================================  ====================  ====================

The c9d831b figures are from sign-off's slack check (``--only slack``, in a
folder of its own) and ``make flat-timing targets-check`` on that layout.
