Layout of the repairs at commit b0e695f
=======================================

Three faults were found in the laid-out design of commit c9d831b (bank of
1d54444) and mended in one change, laid out once: both levels were built
again with ``make THREADS=8 layout`` from the RTL of commit b0e695f (the top's
stages from floorplan on, 06:55 to 07:28, after an interrupted run had
rebuilt the bank and the top's early stages from the same RTL).

Cause and fix
-------------

A frame cut at lane 0 of a datagram's second to fourth word left a read slot
to a context that had ended, because the read generator took a slot in the
cycle in which the datagram's end released them. Later frames on the port
then had late reads or another word's bytes. The testbench run ``cuts``
shows it: on the RTL before commit 815100f the read buffer's assertion fails
at the first case and 216 bytes mismatch, the first at port 6, frame 1,
byte 26 (``de`` where the image holds ``88``). After the commit it passes,
225,301 cycles in about 40 s in the simulator.

Reset assertion reached the SRAM pins and the transmit output registers
only through asynchronous clears. Timed with the clear arcs enabled on the
previous layouts, those paths missed the next edge by 6.3 to 6.9 ns at the
SRAMs and by up to 1.134 ns at five ports (``runs/checks.rst``). Commit
b0e695f makes each bank's reset register a plain copy of the internal reset
and gates every SRAM enable with the bank's reset, and lets the port's reset
choose the closing byte. The flat timing now proves both with case analysis
and ordinary setup paths.

The views script wrote the top's timing models with the bank's library and
cell names. Commit b8525d6 names them after the level, and ``make
handoff-check`` reads every view back: 895 pins of ``fdb_bank`` and 902 of
``fdb_top`` in every abstract and model.

Before and after
----------------

==========================================  ========================  ========================
Figure                                      layout of c9d831b         layout of b0e695f
==========================================  ========================  ========================
top setup, sign-off slack check             +0.781 ns                 +0.692 ns
top hold, sign-off slack check              +0.099 ns                 +0.100 ns
flat setup across both levels               +0.060 ns                 +0.017 ns
flat hold, slow and fast                    +0.056 ns                 +0.092 and +0.029 ns
reset assertion at the SRAM enables         -6.939 ns (clear arcs)    +1.616 ns, held at 0
reset assertion at the transmit registers   -1.134 ns (clear arcs)    +1.023 ns, held
router violations, top                      0                         0
frame-buffer bus, each way                  136 of 136 bits           136 of 136 bits
worst port budget margin                    +0.064 ns                 +0.045 ns
bank cells, placed (SRAMs apart)                                      23,327
top cells of its own, placed                                          56,818
==========================================  ========================  ========================

Excerpts
--------

Sign-off's slack and electrical checks of the top, run alone
(``--only slack,electrical``, 482 s):

::

  PASS  electrical   19 of 19 items passed, 482 s
  PASS  slack        48 of 48 items passed, 482 s
          note: timed by the project's Liberty views as given, not flat: fdb_bank
  figures: period_ns=8 setup_slack_ns=0.69193 hold_slack_ns=0.099694

Flat timing (``make THREADS=4 flat-timing``):

::

  func   slow    setup    +0.017  u_bank2/u_queue1.g_slot[2].g_queue[3].g_entry[0].g_other.depend_q$_DFFE_PN0P_/D
  func   slow    hold     +0.092  tx_data[29]
  func   fast    hold     +0.029  u_station_north0.data_out[33]$_DFF_P_/D
  FLAT TIMING PASS: no negative slack across both levels

Targets (``make THREADS=4 targets-check``), one row missed:

::

  access_latency_max      8  <= 7 cycles   FAIL  24 seeds; over the bound: seed_12.log seed_14.log
  ports_at_line_rate      8  == 8          pass  24 seeds
  TARGETS FAIL: 87 rows, 1 missed

The latency miss comes from the workload's new host image writes and
shared words, not from this layout, and stands in ``signoff/pending``
(``sustained_workload``). These rows come from the bench of commit 8cee5db.
With each run in its own process (commit f1b6c72), the same check gives
at most 7 cycles on every seed but fails seed 1, whose workload ends with a
late LWR write:

::

  workload run            -  -             FAIL  the bench ended with FAIL (build/checks/workload/seed_1.log)
  ports_at_line_rate      0  == 8          FAIL  24 seeds
  TARGETS FAIL: 88 rows, 2 missed
