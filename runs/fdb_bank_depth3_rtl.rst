Bank RTL at queue depth 3
=========================

These runs synthesized the bank RTL at ``QUEUE_DEPTH`` 3 before and after the
two changes that shorten its grant and enqueue paths. Each netlist was timed
twice: by the synthesis report's layout estimate, and by a scratch timing run
without wires or clock tree, which counts the cells on the path into the SRAM
address. Both runs read the bank constraints at the slow corner.

Cause
-----

At depth 3 the path from the queues through the arbiter to ``A_ADDR`` ran 23
cells deep in the committed netlist. It began at the one-cycle mask of the
dependency bits (``granted_last``), which fanned out to every other queue
through three inverters, then passed the slot multiplexers of the heads, a
read winner and a write winner, their selection and the host's override
before the row multiplexer. The request valid of requester 0 reached 217
register inputs, most of them as the load enable of dependency bits and of
age-matrix bits, and synthesis drove such wide nets through chains of single
inverters (seven in a row on ``req_index``).

Fix
---

Commit f49ed1f grants in one pass. A precedence matrix over the nine heads
(reads before writes, then age, the host last until it has aged) is formed
from registers, so each eligible head meets it in one level. Each queue holds
its head entry's class and target in registers of its own, and the
dependency bits clear at the edge that grants the entry they name, so
eligibility starts at plain register outputs. Commit ba4271d lets the
dependency bits and the age matrix load while their slot waits empty at the
tail. The request valid of requester 0 then reaches 82 register inputs,
nearly all of them as data of the later queues' same-cycle compares, and
that of the host 10 (82 before). The response checks were
already taken from the table's own capture word (commit 6ad6b44): the parity
tree of ``rsp_hit`` and ``rsp_error`` has the 64 table capture registers as its
only data inputs.

================  ======  =========  ===========  ============  ==============  ===========
RTL               Cells   Registers  Area, um2    Estimate      Path into       Cells on
                                     with SRAMs   worst slack   ``A_ADDR``      that path
================  ======  =========  ===========  ============  ==============  ===========
6ad6b44 (before)  16,417  3,820      761,217      +0.04 ns      4.75 ns         23
f49ed1f           16,562  3,909      768,038      +0.05 ns      3.65 ns         18
ba4271d           16,854  3,909      770,250      +0.002 ns     3.32 ns         18
================  ======  =========  ===========  ============  ==============  ===========

The path into ``A_ADDR`` is the arrival without wires. The estimate's worst
path moved from ``rsp_hit`` (before) to the grant's fan-out into the
dependency bits (after), where the estimate counts the inverter chains that
placement rebuilds. The subject line of f49ed1f gives 25 gates for the old
path; the count above, 23 cells after the start register, is the right one.

Checks
------

The unit bench of the bank passed at depths 3 and 4 with seeds 1 to 3 after
each change, and eight altered copies of the new code (writes first, host
always first, age or tie order swapped, no grant mask, no clear, the empty
test without the valid bits, arrivals without their valid) each failed it.
The top-level testbench gave the same log, cycle for cycle, with the bank of
each commit as with the bank before it, in all seven runs. At the first
comparison the reset run failed with both banks on a host reply (no reply
word accepted where one was expected), a fault outside the bank that was
cleared in the bench before the second, where all seven passed. The synthesis
reader that sign-off uses now elaborates the queue, whose single-entry test
no longer calls ``$onehot``.
