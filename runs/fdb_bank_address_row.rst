Bank SRAM addresses from a per-SRAM row choice
==============================================

After the write age (``runs/fdb_bank_write_age.rst``) one path of the routed
bank missed setup at the slow corner by 0.170 ns: the write-back flag
``u_pipe.write_back_q[1]`` ran through each head's eligibility, the grant
and the grant's row multiplexer before the address multiplexer of the table
SRAM. At commit 435b63e each SRAM takes the row of the first of its own
heads that are valid and not pending, in the grant's order. A write-back to
that SRAM makes all its heads ineligible alike and drives the address
itself, so the flag now meets the address only at the last multiplexer. An
assertion in the arbiter holds the granted head's row on its SRAM's address,
and all seven bench runs passed in the simulator. Synthesis grew from 16,854
to 16,919 cells.

Sign-off's slack check on the rebuilt bank then missed by 0.132 ns on
another path of the same cycle (``u_pipe.access_slot_q[3]`` to
``u_pipe.reply_hit_q``, the forwarding compare), while the flow's own
timing at 10_finish read +0.181 ns. The difference lies in the
extraction: sign-off writes its slow corner's SPEF with ``*C_UNIT 1.12 PF``
and its fast corner's with 0.88, and takes cut resistances from the
technology LEF (20 ohms for Via1 to Via4), where the flow's wire estimates
had left a tenth of that in the database. Timed in the router's shell on
sign-off's own SPEF the layout read -0.132 ns, on the flow's +0.116 ns, so
the timer is not the cause.

At commit 8a0f484 the flow puts the LEF's cut resistances back before every
extraction, writes the bank's timing views from parasitics scaled to their
corner, and the routed repair of the bank aims at +0.40 ns on its unscaled
extraction (``routed_setup_margin``). It reached +0.432 ns in two rounds.

::

  PASS  slack        42 of 42 items passed, 69 s
  PASS  electrical   19 of 19 items passed, 67 s
  figures: period_ns=8 setup_slack_ns=0.12927 hold_slack_ns=0.12841

==============================  ==============  ==============  ==============
Figure                          dd5d291         435b63e         8a0f484
==============================  ==============  ==============  ==============
flow's setup, func slow         not recorded    +0.181 ns       +0.432 ns
sign-off setup, func slow       -0.170 ns       -0.132 ns       +0.129 ns
sign-off hold                   +0.122 ns       +0.134 ns       +0.128 ns
failing setup endpoints         1               14              0
synthesized cells               16,854          16,919          16,919
==============================  ==============  ==============  ==============

The whole sign-off was then run on this layout (commit 8a0f484, with the RTL
of bf0504f for the ports). Every check passed but these:

::

  FAIL  gatesim      0 of 14 items passed, 550 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones:
          %Error: fdb_port_counters.sv:177: Assertion failed in
          fdb_tb.dut.u_port0.u_counters
  OPEN  mutants      0 of 2 items passed, 690 s
          fail all: 56.667 % (at least 85), 17 of 30 caught
          fail control: 35 % (at least 70), 7 of 20 caught
  OPEN  record       0 of 1 items passed

The gate-level runs start registers at random, and the port units'
assertions fired at the first clock edge, before the internal reset had
reached them. With the assertions held off by the bench until the power-on
reset has taken effect (commit 5680056), the gate-level check passed its 14
runs. DRC, LVS (10 items), static IR drop (0.060% of the supply), coverage
(96.3% of lines, 94.3% of branches), equivalence and every timing check
passed. The mutants stay open in ``signoff/pending``.
