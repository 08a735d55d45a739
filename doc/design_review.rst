Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below was shown with a failing case, and the plan was
corrected before the RTL was written. A second reading of the plan later
added the cases S1 to S3. The last column names the test or run that covers
each finding. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Three ports start LWR datagrams in step on one image SRAM. Their
       write-backs hold the SRAM, and a read behind them is answered 9 cycles
       after its request, beyond the 7-cycle bound.
     - serious
     - Nominal latency cut to 4 cycles, lookups and reads granted before
       writes, forwarding from in-flight writes, reads prefetched after the
       lookup. The sustained workload uses independent ports at random
       phases. All ports in step get their own run with a stated outcome.
     - arbiter cycle model (``model/``), ``test=workload``
       (``access_latency_max``), ``test=instep``
   * - R2
     - P0 writes X and P1 reads X in one cycle, then P1 writes W and P2
       reads W. While P1's read of X waits, P2's read of W overtakes P1's
       older write of W.
     - serious
     - Each queue entry records the older queued entries to the same word
       at enqueue and waits for them, heads or not.
     - ``test=ordering``, Murphi model of the bank pipeline
   * - R3
     - A two-byte LRW at image offset 7 mod 8 needs two reads and two writes
       after its lookup. With a delay line sized on the read path alone, the
       last write answers after the working counter has left.
     - serious
     - ``DELAY`` derived from both chains (15, see the plan's "Delay line");
       ``QUEUE_DEPTH`` 1 excluded.
     - ``test=short``
   * - R4
     - ``rst_n`` falls in the middle of a frame. An asynchronous internal
       reset drops ``tx_valid`` between clock edges and leaves the frame
       without ``tx_last``. An open host packet resumes after reset with a
       data word taken as a header.
     - serious
     - The internal reset asserts and releases on clock edges. An open frame
       is closed with a closing byte. Host-stream framing after reset is
       specified (see S2).
     - ``test=reset``
   * - R5
     - A scanned bank reset register pulls the bank's reset low during
       shift and clears its chains.
     - serious
     - A ``test_mode`` multiplexer beside each bank reset register selects
       the ``rst_n`` pin.
     - scan shift simulation through every chain of every bank instance
   * - R6
     - A 120 um spine cannot carry its pins and wires: 382 pins and about
       479 vertical wires against 331 tracks.
     - serious
     - The frame-buffer bus runs on TopMetal1 over the bank columns in a
       corridor of each bank's grid, its stations and ``fdb_mgmt`` sit in
       the band, and the gap between the bank columns is a plain channel.
     - first global route of the top, floorplan check
   * - R7
     - Most of the spine was a plain channel wider than 40 um, and a 40 um
       channel has only 178 vertical tracks for 272 wires.
     - serious
     - As R6.
     - floorplan check of channel widths
   * - R8
     - The hash ignored the type bit and the top ten key bits, so logical
       addresses 0x01000000 and 0x02000000 collided, and so did PROFINET
       0xC000 and EtherCAT 0x01000018.
     - minor
     - ``key[31:22]`` and the type are folded into the hash.
     - ``test=errors`` (both pairs installed and looked up)
   * - R9
     - A frame whose ``rx_error`` comes with its last byte has already
       written the image.
     - minor
     - The outcome is specified, and such frames are counted in
       ``RX_ERROR_WRITE``.
     - ``test=errors``
   * - R10
     - The top's estimate is low: the planned storage alone needs about
       3,150 registers.
     - minor
     - Cells are counted at the first synthesis and the planned size is
       corrected; no logic is cut or added for the count.
     - first synthesis, plan's "Size"
   * - S1
     - Reset ends with ``rx_valid`` high. The byte may be byte 30 of a frame
       that began during reset, which must be dropped, or the first byte of
       a new frame, which must be accepted. With every register cleared, the
       port cannot tell them apart.
     - serious
     - One register without reset per receive port holds whether the
       previous cycle carried a byte without ``rx_last``. When it is set as
       reset ends, the port drops bytes through the next ``rx_last``.
       Frames must be contiguous.
     - ``test=reset``
   * - S2
     - A reply word waits with ``host_out_ready`` low when reset begins. A
       closing word during reset is never transferred, and the next reply
       is appended to the open packet.
     - serious
     - After every reset the first packet on ``host_out`` is a one-word
       reset notice, held until accepted. It ends any open reply packet.
     - ``test=reset``
   * - S3
     - Eight ports send one-byte LRW datagrams to one image word faster than
       one SRAM can serve them. Credits run out, and a write still waits in
       the port when its working counter leaves. The plan did not say
       whether it is sent later.
     - serious
     - A request still waiting in the port at its deadline is cancelled and
       counted as late, and never changes the image.
     - ``test=instep``

Findings after the review
-------------------------

Later changes to the architecture were checked the same way, with the
failing case first. The models and the port's own unit test found these.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - A one-byte LRW followed at once by a two-byte LRW at offset 7 whose
       lookup goes to the same bank. At 7 cycles per access the first
       datagram's two accesses hold both credits of that bank, the second
       lookup waits two cycles, and its reads and last write miss their
       deadlines with ``QUEUE_DEPTH`` 2.
     - serious
     - ``QUEUE_DEPTH`` 3, ``DELAY`` kept at 15 (plan, "Delay line").
     - port unit test of the chain; ``test=short``
   * - A2
     - Under the sustained workload with the host writing the image as
       fast as it can, two writes granted on consecutive edges hold one
       image SRAM for two write-back edges, and a read behind them is
       answered in 8 cycles (one read in 375,000 in the arbiter's cycle
       model, which reaches 7 only with the host idle). The RTL shows the
       same tail: the workload run, with host image writes during the
       traffic and image words shared between ports, answered a lookup or
       read in 8 cycles on seeds 12 and 14 of 1 to 24 at commit 8cee5db. A
       probe of that run with the host writes left out, which is not kept
       as a run, gave 8 cycles on the same two seeds, so words shared
       between ports give the tail too. With each run in its own process
       (commit f1b6c72, another stimulus for each seed), seed 1 ends with a
       late LWR write (LATE 1) and seeds 2 to 24 stay within 7 cycles.
     - minor
     - Open, and the 7-cycle target is not met on this workload
       (``signoff/pending``, row ``sustained_workload``). A posted write-back
       (a two-entry buffer per image SRAM that writes back at a free edge,
       with forwarding from it) removed the tail in the cycle model, as an
       estimate. Not built.
     - arbiter cycle model (``model/README.rst``), ``test=workload`` at 24
       seeds (``make targets-check``)
   * - A3
     - Reads go before writes, so a stream of reads from four ports held a
       write for 13 edges in the cycle model, and writes took up to 16
       cycles. The short-datagram chain counts 7 cycles for each write, so
       a datagram's working counter can miss under such contention (one
       datagram in 41,929 in the model).
     - minor
     - Fixed in the arbiter: a write that has waited two cycles at its
       queue head competes by age with the lookups and reads. Before the
       fix the short run's last phase missed one LRW increment in Verilator
       (port 3, cycle 11,888); after it every run passes and the workload's
       largest lookup and read latency stays at 6 cycles. The arbiter's
       cycle model has not been run again with the write age.
     - ``test=short``, ``test=workload``, ``test=instep``
