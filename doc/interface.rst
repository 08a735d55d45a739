Cressida-FDB interface
======================

Cressida-FDB is the frame-ID forwarding table between the MAC array and the
queue manager. It has one clock, ``clk`` (8.0 ns), and one reset, ``rst_n``.
Every output changes only on a rising edge of ``clk``. This document states
what is seen at the ports of ``fdb_top`` and at the ports of the bank
partition ``fdb_bank``, fully enough to verify the design from. The plan
(``doc/plan.rst``) derives the sizes and margins used here.

Parameters
----------

===================  ======  ===============================================
Name                 Value   Meaning
===================  ======  ===============================================
``PORTS``            8       receive and transmit ports
``BANKS``            4       bank partitions
``REQUESTERS``       9       per bank: ports 0 to 7 and the host (8)
``QUEUE_DEPTH``      3       entries per requester queue in each bank (3 or 4)
``DELAY``            15      cycles from a receive byte to its transmit byte
``ENTRIES``          2048    table entries, 512 per bank
``IMAGE_BYTES``      32768   process image, 8 KB per bank
===================  ======  ===============================================

Depths 1 and 2 miss the short-datagram chains (plan, section "Delay
line").

Top-level ports
---------------

Port ``p`` of a bus occupies bits ``[p]`` of one-bit signals and bits
``[8p+7:8p]`` of byte-wide signals.

=====================  =====  ========  ==========================================
Signal                 Dir    Width     Meaning
=====================  =====  ========  ==========================================
``clk``                in     1         clock, 125 MHz in function, 25 MHz in shift
``rst_n``              in     1         reset, active low, asynchronous at the pin
``test_mode``          in     1         1 in scan test, 0 in function
``scan_en``            in     1         scan shift enable
``scan_bank_in``       in     4         bank chain inputs, shared by the four banks
``scan_bank0_out``     out    4         chain outputs of ``u_bank0`` (likewise 1 to 3)
``scan_top_in``        in     8         chain inputs of the top's own registers
``scan_top_out``       out    8         chain outputs of the top's own registers
``rx_valid``           in     8         receive byte valid
``rx_data``            in     64        receive byte
``rx_last``            in     8         last byte of the frame
``rx_error``           in     8         frame error, meaningful with ``rx_last``
``tx_valid``           out    8         transmit byte valid
``tx_data``            out    64        transmit byte
``tx_last``            out    8         last byte of the frame
``tx_error``           out    8         frame error, with ``tx_last``
``egress_valid``       out    8         egress mask valid, with ``tx_last``
``egress_mask``        out    64        egress port mask of the frame
``fbs_in``             in     136       frame-buffer bus southward, north edge
``fbs_out``            out    136       frame-buffer bus southward, south edge
``fbn_in``             in     136       frame-buffer bus northward, south edge
``fbn_out``            out    136       frame-buffer bus northward, north edge
``host_in_data``       in     32        host request word
``host_in_valid``      in     1         host request word valid
``host_in_last``       in     1         last word of a host request packet
``host_in_ready``      out    1         the block accepts the word
``host_out_data``      out    32        reply word
``host_out_valid``     out    1         reply word valid
``host_out_last``      out    1         last word of a reply packet
``host_out_ready``     in     1         the host accepts the reply word
=====================  =====  ========  ==========================================

A word moves on a host stream in a cycle in which valid and ready are both
high at the rising edge. Once ``host_out_valid`` is high, it stays high and
``host_out_data`` and ``host_out_last`` stay unchanged until the word moves
or reset asserts.

Receive and transmit streams
----------------------------

A frame arrives one byte per cycle from the first byte of the destination
address to the last payload byte, and it may be of any length. Preamble and
frame check sequence are handled by the MACs. ``rx_valid`` must stay high
from the first byte of a frame through the byte with ``rx_last``, so a frame
has no gaps. A new frame may start in the cycle after the previous frame's
last byte. ``rx_error`` is read only together with ``rx_last``.

Every frame that is accepted leaves on the same port exactly ``DELAY`` (15)
cycles later: the byte at the receive pins in cycle ``t`` is at the transmit
pins in cycle ``t + 15``, with ``tx_valid`` and ``tx_last`` equal to the
receive signals of cycle ``t``, and ``tx_error`` equal to ``rx_error`` on
the byte with ``rx_last`` and 0 on every other byte. ``tx_last``,
``tx_error`` and ``tx_data`` carry meaning only while ``tx_valid`` is high.
Only the data of spliced bytes and working counters differ, as stated below.
The stream is never stopped, so every port carries line rate.

In the cycle of the frame's last transmit byte, ``egress_valid`` is high and
``egress_mask`` holds the egress port mask of the frame. At all other times
``egress_valid`` is low. The mask comes from the first lookup of the frame
if it hit and its response arrived in time (see "Deadlines"), and from the
port's ``DEFAULT_MASK`` register otherwise, as that register holds in the
cycle before the mask is presented.

Frame classes
~~~~~~~~~~~~~

The port parses Ethernet II with at most one VLAN tag. Byte offsets are
counted from the first byte of the frame. The EtherType is at bytes 12 and
13 (big-endian). If it is 0x8100, a four-byte tag is present and the
EtherType follows at bytes 16 and 17. A second tag is not parsed, so the
frame is of class other.

==========  ==========  ==========================================================
Class       EtherType   Handling
==========  ==========  ==========================================================
PROFINET    0x8892      the 16-bit frame ID (big-endian, next two bytes) is looked up once
EtherCAT    0x88A4      each LRD, LWR and LRW datagram is looked up by logical address
other       any other   forwarded unchanged with the default mask
==========  ==========  ==========================================================

While ``CONTROL.enable`` is 0, every frame is handled as class other.
The enable is sampled at the frame's first byte, so a frame keeps the
setting it started with.

EtherCAT frames
~~~~~~~~~~~~~~~

After the EtherType follows the two-byte EtherCAT header (little-endian:
length in bits 10:0, type in bits 15:12). A frame whose header type is not 1
is handled as class other. Datagrams follow the header, each laid out as:

=========  ======  =================================================
Offset     Bytes   Field
=========  ======  =================================================
0          1       command (LRD 0x0A, LWR 0x0B, LRW 0x0C)
1          1       index
2          4       logical address, little-endian
6          2       length ``L`` in bits 10:0, more-datagrams flag in bit 15
8          2       interrupt
10         ``L``   data
10 + L     2       working counter, little-endian
=========  ======  =================================================

The next datagram follows if the more flag is set. The header length field
is not checked. Datagrams with other commands are passed unchanged and
issue no lookup. A datagram that the end of the frame cuts short is
processed as far as it arrived, and a word whose bytes did not all arrive is
not written. Whether the reads of words whose bytes did not arrive are sent,
and so their share of ``LATE`` and the latency counters, is free.

Lookup and processing
~~~~~~~~~~~~~~~~~~~~~

A lookup key is 32 bits with a type bit: the frame ID zero-extended with
type 0, or the logical address with type 1. The hash
``h = key[10:0] ^ key[21:11] ^ {key[31:22], type}`` selects bank ``h[1:0]``
and row ``h[10:2]``, so the table index is ``h``. An entry hits when its
valid bit is set, its type and tag equal the key's type and ``key[31:11]``,
and its parity is even.

==========  ===================================================
Bits        Entry field
==========  ===================================================
63          valid
62          key type (0 PROFINET, 1 EtherCAT)
61:41       tag, ``key[31:11]``
40:33       egress port mask
32:18       image byte offset ``O``
17:7        length in bytes ``N``
6:5         working-counter increment
4:1         reserved, written as zero, not checked
0           parity: the XOR of bits 63:0 is 0
==========  ===================================================

An entry with odd parity is reported as a miss and counted in ``PARITY``
and ``MISSES``.

An EtherCAT datagram is processed when its lookup hits, ``L <= N`` and
``O + L <= 32768``. A hit that fails either length rule is counted in
``LENGTH`` and not processed. A datagram that is not processed is forwarded
unchanged, including its working counter.

Data byte ``i`` of a processed datagram corresponds to image byte
``a = O + i``, which lies in image word ``a[14:3]``, byte lane ``a[2:0]``.
Image words are little-endian: lane ``k`` is bits ``[8k+7:8k]``.

- LRD and LRW read each word that the datagram touches. The frame's data
  byte is replaced by the image byte.
- LWR and LRW write each word that the datagram touches, enabling only the
  lanes of the datagram's bytes, with the frame's data bytes as received.
- For LRW the frame receives the image bytes as they were before the
  datagram's own write, because the port sends the read of a word before its
  write.
- The working counter is increased by the entry's increment, modulo 65536,
  when every access of the datagram was on time. Otherwise it is unchanged.
- A datagram of length 0 issues no access, and its working counter is
  increased if it is processed.

A PROFINET lookup only selects the egress mask. It issues no other access.

Ordering within a port
~~~~~~~~~~~~~~~~~~~~~~

A port sends at most one request per cycle to one bank. It sends lookups
first, then reads, then writes, each kind in the order in which the
requests arose, and passes over a request whose bank has no credit. Two
rules hold in addition: the read of a word is sent before the write of the
same word by the same datagram, and a read is never sent ahead of an older
write of the same port to the same word. Requests of one port to one bank
are served in the order sent.

The request register of a word's write is loaded no earlier than the edge
``t(k) + 6``, with ``k`` the datagram's last data byte in that word, or
``t(k) + 10`` when the response to the datagram's lookup was captured after
the edge ``t(d) + 4`` (``t`` and ``d`` as in "Deadlines").

Deadlines
~~~~~~~~~

Let byte ``k`` of a frame be at the receive pins in cycle ``t(k)``. It is
loaded into the transmit output register at the rising edge that starts
cycle ``t(k) + 15``. An access is on time when the port's response register
captures the response no later than the edge:

========================  ======================================================
Access                    Latest response edge
========================  ======================================================
lookup of a datagram      ``t(d) + 8``, with ``d`` the datagram's first data byte
                          (the working counter's low byte when ``L`` is 0)
lookup of PROFINET        ``t(e) + 13``, with ``e`` the frame's last byte
read of a word            ``t(k) + 13``, with ``k`` the datagram's first byte in that word
write of a word           ``t(w) + 13``, with ``w`` the working counter's low byte
========================  ======================================================

The response register of a port captures a response four cycles after the
request register was loaded when there is no contention anywhere. With at
most 7 cycles for every lookup and read, all deadlines are met (plan,
section "Delay line"). The outcome of a late access is:

- A request still waiting in the port when its deadline edge passes is
  cancelled and never sent. A cancelled write never changes the image.
- A late read leaves the frame bytes of its word unchanged.
- A late lookup processes nothing in its datagram. The egress mask then
  comes from the default mask if it was the frame's first lookup.
- A late write still changes the image, because it was already sent.
- Any late or cancelled access leaves the working counter unchanged and is
  counted once in ``LATE``.

Frame errors
~~~~~~~~~~~~

``rx_error`` of the last byte is passed to ``tx_error``. The port does not wait for the end
of the frame before writing, so the writes of a frame whose last byte
carries ``rx_error`` still change the image. Such a frame is counted in
``RX_ERROR_WRITE`` when at least one of its writes was sent.

Reset
-----

``rst_n`` is sampled by two registers, so the internal reset asserts and
releases on rising edges of ``clk``. In the following, the first reset edge
is the first rising edge at which the internal reset is active, and the
first cycle after reset is the cycle that starts at the first rising edge
at which it is inactive. In ``test_mode`` the two registers are bypassed and
``rst_n`` acts directly.

While the internal reset is active:

- ``rx_`` bytes are dropped, and ``host_in_ready`` and ``host_out_valid``
  are low.
- ``fbs_`` and ``fbn_`` keep passing data.

At the transmit ports:

- The transmit output registers follow the internal reset one edge later.
  The byte loaded at the first reset edge is transmitted normally, and a
  port whose byte then does not carry ``tx_last`` presents one closing byte
  in the next cycle, with ``tx_valid``, ``tx_last`` and ``tx_error`` high,
  ``tx_data`` 0, and ``egress_valid`` high with the reset value of its
  ``DEFAULT_MASK``. After that ``tx_valid`` and ``egress_valid`` stay low
  until the first frame accepted after reset leaves.

After reset:

- A receive frame under way when reset ends, whether it began before or
  during the reset, is dropped through its last byte and counted once in
  ``DROPPED``. A frame that begins and ends during reset is dropped and not
  counted. A frame whose first byte arrives in the first cycle after reset
  is accepted. The port tells it from a frame under way by one register
  without reset per port, which holds whether the previous cycle carried a
  byte without ``rx_last``.
- A host request packet that was cut by the reset (some words accepted, the
  last not) is discarded through its last word, which the block accepts. The
  mgmt unit tells this apart by one register without reset, which follows
  each transferred word's ``host_in_last`` and clears in any cycle with
  ``host_in_valid`` low. A host packet must therefore hold ``host_in_valid``
  high from its first word to its last.
- The first packet on ``host_out`` after every reset is a one-word reset
  notice (see "Host packets"), held until accepted. It ends any reply packet
  that the reset cut. Replies to requests follow it.
- Every register is cleared: counters are 0, ``CONTROL.enable`` is 0 and
  every ``DEFAULT_MASK`` takes its reset value. The SRAMs are not cleared,
  so the table and the image keep their contents.
- Writes that were in flight in a bank when reset asserted are either
  applied whole or not at all.

The banks take their reset from one register per bank, so they enter and
leave reset one cycle after the top. A request that a port or the host sends in the
first cycle after reset reaches its bank after the bank has left reset.

Host packets
------------

The host talks to ``fdb_mgmt`` in request packets of 32-bit words on
``host_in_`` and receives one reply packet for each on ``host_out_``.
Packets are handled one at a time in arrival order. The first word is the
header:

=========  ===============================================
Bits       Header field
=========  ===============================================
31:28      operation
23:16      byte mask (image write only)
15:0       address
=========  ===============================================

Bits 27:24 are ignored.

======  ==============  ==========================  ==========================
Code    Operation       Request words after header  Reply words after status
======  ==============  ==========================  ==========================
0x1     REG_WRITE       data                        none
0x2     REG_READ        none                        data
0x3     ENTRY_WRITE     entry[31:0], entry[63:32]   none
0x4     ENTRY_READ      none                        entry[31:0], entry[63:32]
0x5     IMAGE_WRITE     word[31:0], word[63:32]     none
0x6     IMAGE_READ      none                        word[31:0], word[63:32]
======  ==============  ==========================  ==========================

For ENTRY operations the address is the table index ``h`` (bits 10:0). The
entry is written as given, parity included, so a bad parity can be planted
on purpose. For IMAGE operations the address is the image word ``a[14:3]``
(bits 11:0), and IMAGE_WRITE enables the byte lanes set in the byte mask.
Address bits above those are ignored.

Every reply starts with a status word: bits 31:28 echo the operation,
bits 27:24 hold the status code and bits 15:0 echo the address. Bits 23:16
are 0. The reply's last word carries ``host_out_last``.

======  ===============  ================================================
Code    Status           Meaning
======  ===============  ================================================
0x0     OK
0x1     BAD_OPERATION    unknown operation, nothing done, no data words
0x2     BAD_LENGTH       the packet has too few or too many words, nothing done, no data words
0x3     RESET            the reset notice, operation field 0xF, address 0
0x4     PARITY           ENTRY_READ of an entry with odd parity, data follow
0x5     BAD_ADDRESS      no register at the address, nothing done, no data words
======  ===============  ================================================

The operation is checked first, then the length, then the address, and the
first check that fails gives the status.

Host table and image accesses go through the crossbar as requester 8 of
their bank, at the lowest priority (see "Bank ordering").

Registers
---------

=================  ================  ======  =====================  ==========================================
Address            Name              Access  Reset                  Meaning
=================  ================  ======  =====================  ==========================================
0x0000             ``CONTROL``       RW      0                      bit 0: enable lookups and splicing
0x0001             ``INFO``          RO      see meaning            bits 3:0 ``QUEUE_DEPTH``, bits 11:4 ``DELAY``
0x0010 + p         ``DEFAULT_MASK``  RW      all ports but ``p``    bits 7:0: egress mask of port ``p`` on a miss
0x0100 + c         counter           RO      0                      block counter ``c``, writing clears it
=================  ================  ======  =====================  ==========================================

Unused bits read as 0. A ``REG_WRITE`` to ``INFO`` is answered OK and
changes nothing. The counters count the events of all eight ports
together. They are 24 bits wide and stop at 0xFFFFFF, except ``LAT_MAX``,
which is 5 bits wide.

====  ===================  =========================================================
c     Counter              Counts
====  ===================  =========================================================
0     ``FRAMES``           frames accepted by the ports
1     ``LOOKUPS``          lookups sent
2     ``HITS``             lookup responses that hit
3     ``MISSES``           lookup responses that missed, parity errors included
4     ``PARITY``           lookup responses with odd parity
5     ``LENGTH``           hits not processed because of a length rule
6     ``LATE``             late or cancelled accesses
7     ``RX_ERROR_WRITE``   frames with ``rx_error`` that sent at least one write
8     ``DROPPED``          frames under way when reset ended, dropped through their last byte
9     ``LAT_4``            lookups and reads answered in 4 cycles or fewer
10    ``LAT_5``            lookups and reads answered in 5 cycles
11    ``LAT_6``            lookups and reads answered in 6 cycles
12    ``LAT_7``            lookups and reads answered in 7 cycles
13    ``LAT_OVER``         lookups and reads answered in 8 cycles or more
14    ``LAT_MAX``          the longest lookup or read latency seen, in cycles
====  ===================  =========================================================

Latency counts the edges from the edge that loaded the port's request
register to the edge at which its response register captured the response.
Cancelled requests have no latency. An event reaches its counter within
four cycles. Writing a counter clears it, and events of the four cycles
before the write may be lost with it.

Frame-buffer stations
---------------------

``fbs_in`` reaches ``fbs_out`` and ``fbn_in`` reaches ``fbn_out`` through
exactly two registers each, with no other logic: a value at an input in
cycle ``t`` is at the output in cycle ``t + 2``. The stations have no reset
and are not affected by ``rst_n``.

Scan
----

In shift mode (``test_mode`` 1, ``scan_en`` 1, ``clk`` at 25 MHz) each chain
shifts one bit per cycle from its input to its output. The four banks share
``scan_bank_in`` and drive their own ``scan_bankN_out``. With ``test_mode``
1 the reset synchronizer and the banks' reset registers are bypassed, so
``rst_n`` acts directly in every partition.

Bank partition ports
--------------------

``fdb_bank`` is seen only by ``fdb_top`` and by chip integration through
its abstract. Requester ``r`` occupies slice ``r`` of each request field.

===================  =====  ==========  ================================================
Signal               Dir    Width       Meaning
===================  =====  ==========  ================================================
``clk``              in     1
``rst_n``            in     1           reset from the top's bank reset register
``scan_en``          in     1
``scan_in``          in     4
``scan_out``         out    4
``req_valid``        in     9           request valid, one per requester
``req_op``           in     9 x 3       operation
``req_index``        in     9 x 10      row, and SRAM select for the image
``req_mask``         in     9 x 8       byte lanes of an image write
``req_data``         in     9 x 64      write data, or the lookup's tag
``req_id``           in     9 x 3       tag returned with the response
``req_credit``       out    9           one cycle per entry that leaves a queue
``rsp_valid``        out    1           response valid
``rsp_requester``    out    4           requester of the response
``rsp_id``           out    3           ``req_id`` of the request
``rsp_data``         out    64          entry, image word or written word
``rsp_hit``          out    1           lookup hit
``rsp_error``        out    1           parity error, or unknown operation
===================  =====  ==========  ================================================

=====  ==============  ===========================  =========================================
op     Name            ``req_index``                Response
=====  ==============  ===========================  =========================================
0      LOOKUP          bit 9 0, bits 8:0 row        entry; hit and error as for a lookup
1      IMAGE_READ      bit 9 image SRAM, 8:0 row    image word
2      IMAGE_WRITE     bit 9 image SRAM, 8:0 row    the word as written
3      ENTRY_READ      bits 8:0 row                 entry; error on odd parity; hit 0
4      ENTRY_WRITE     bits 8:0 row                 the entry as written
5-7    reserved                                     error 1, data 0, no access
=====  ==============  ===========================  =========================================

For a lookup, ``req_data[21:0]`` holds ``{type, key[31:11]}`` and the other
bits are 0. For an image word ``a[14:3]`` the bank is ``a[4:3]``, the image
SRAM ``a[5]`` and the row ``a[14:6]``. For a table index ``h`` the bank is
``h[1:0]`` and the row ``h[10:2]``. ENTRY_WRITE writes all eight lanes, and
``req_mask`` is ignored for every operation other than IMAGE_WRITE.

Every request gets exactly one response, writes included. The bank answers
at most one request per cycle. Responses to one requester come in the order
of its requests.

Credits
~~~~~~~

Each requester holds one credit counter for each bank, set to
``QUEUE_DEPTH`` by reset. It sends a request to a bank only with a credit
and spends it at once. The bank raises ``req_credit[r]`` for one cycle
starting at the edge at which an entry of requester ``r`` is granted, and
the counter gains the credit at the next edge.

Bank pipeline
~~~~~~~~~~~~~

With no contention a request is handled as follows, edge 0 being the edge
that loads the requester's request register:

====  ==================================================================
Edge  Action
====  ==================================================================
1     the requester's queue captures the request
2     the arbiter grants it; the SRAM is clocked with its address
3     the read data is captured next to the SRAM
4     the requester's response register captures the response
====  ==================================================================

A write reads at its grant edge, merges the enabled lanes in the next cycle
and writes the whole word back at the grant edge plus 2, so it uses its
SRAM at two edges out of three.

Bank ordering
~~~~~~~~~~~~~

- Requests of one requester are served in order.
- Accesses to one word (one image word, or one table row) are applied in
  the order in which they reached the bank's queues. Requests that arrive
  at the same edge are ordered by requester number, lowest first. When it
  is queued, each request notes the older queued requests to the same word,
  and it is not granted before they are.
- A queue head is not granted at the edge at which its SRAM writes back a
  merged word.
- Among the heads that can be granted, lookups and reads (LOOKUP,
  IMAGE_READ, ENTRY_READ) go before writes. A port's write that has waited
  two cycles at the head of its queue joins the class of lookups and reads,
  so that a stream of reads cannot hold it past its deadline. Within each
  class the oldest goes first, ties by requester number.
- The host (requester 8) is granted only when no port head can be granted,
  or when its head has waited 64 cycles, in which case it goes first.
- An access granted one edge after a write to the same word returns, or
  merges into, the written word, not the old SRAM contents.

The order between a host access and a port access to one word or entry is
therefore free: a lookup during an ENTRY_WRITE of its entry returns either
the old or the new entry whole, and a port read during an IMAGE_WRITE of its
word returns the word before or after the write, never a mix. Two ports that
write one image word in one cycle are applied lowest port first, and a read
by a third port in the same cycle is ordered after both only if its port
number is higher.

Responses from several banks to one port in one cycle are all accepted.
