Bank rebuilt with the write age in the arbiter
==============================================

The short run's last phase, in which ports 0 and 1 send short datagrams under
the workload of the other six ports, failed in Verilator at cycle 11,888: an
LRW datagram of port 3 kept its working counter (0x25 where 0x28 was
expected) although its read words were spliced. A write of that datagram had
waited behind reads until the working counter had left, the case that the
design review lists as A3. The arbiter now moves a write that has waited two
cycles at its queue head into the class of lookups and reads (commit
dd5d291). Every bench run then passed in Verilator, and the workload's
largest lookup and read latency stayed at 6 cycles (2,651 accesses in 4
cycles or fewer, 160 in 5, 12 in 6).

The bank was rebuilt from synthesis to its final stage and views on that
commit, with the flow's settings unchanged, and sign-off's timing, electrical
and clock checks were run on the finished layout:

::

  FAIL  slack        41 of 43 items passed, 34 s
          fail setup/func/slow_1p08V_125C: -0.17008 ns (at least 0),
          u_pipe.write_back_q[1]$_DFF_PN0_/Q to u_table.u_macro/A_ADDR[7];
          1 of 8107 endpoints miss, by 0.1701 ns in all
  PASS  electrical   19 of 19 items passed, 34 s
  figures: period_ns=8 setup_slack_ns=-0.17008 hold_slack_ns=0.12191

=================================  ==============  ==============
Figure                             aded3a1         dd5d291
=================================  ==============  ==============
setup slack, func, slow            +0.129 ns       -0.170 ns
hold slack                         +0.105 ns       +0.122 ns
failing setup endpoints            0               1 of 8,107
router DRC violations              0               0
=================================  ==============  ==============

The one failing path runs from the write-back register through the
eligibility and grant logic to the table SRAM's address, the path that the
write age lengthens by one level. It has not been mended yet: an ECO stage on
the routed bank, or a copy of the write-back flag for the table SRAM's
eligibility, is the next step. The clock check failed only on a pending row
that no longer applied. The whole sign-off (DRC, LVS, IR drop, bench on the
netlists, mutants) has not been run on this layout.
