Top antennas and the 1.25:1 outline
===================================

Antennas at the bank inputs
---------------------------

The whole sign-off of the top at commit 81ba243 failed its antenna check on
three nets, each driving the same request bit of two banks:

::

  fail nets: 3 nets break an antenna rule: net13348 on Metal2 at
  u_bank3/req_data[43] (ratio 203.07, at most 200.00), net3684 on Metal2 at
  u_bank2/req_data[457] (ratio 268.68, at most 200.00), net4808 on Metal2 at
  u_bank3/req_mask[52] (ratio 232.95, at most 200.00)

The router's check read none on the same DEF. The bank's abstract gives each
input's gate area on the layer where the wire inside the bank first reaches
a gate (``ANTENNAGATEAREA 0.109200 LAYER Metal4`` on ``req_data[457]``). The
router's check counts that area from Metal4 up only, and sign-off's check on
every layer. With the layer qualifiers taken out of a copy of the abstract,
the router's check found the same three nets. The top's flow now reads such a
copy, and repairs antennas after detailed routing too (commit 9d8f844).
Detailed routing then mended 352 nets with 365 bridges and two diodes, and
sign-off's antenna check passed on the routed top.

Outline
-------

The band had grown to 601 um for the crossbar's wires, which left the top at
2,983.20 x 2,657.34 um (1.12:1) against the requirement's 1.25:1. The bank's
core was reshaped at the same area, from 268 rows by 3,046 sites to 252 rows
by 3,241 sites, so that two banks, the channel and the band give 1.25:1. The
SRAM column, the corridor and the pin row keep their places from the bank's
west and east edges.

Four routes of the top were needed:

=====================================  ==========================================  ==========================================
Route                                  Result                                      Cause and change
=====================================  ==========================================  ==========================================
band of 589.68 um (92% of its tracks)  15 violations, 9 shorts on TopMetal1 over   band too low: the router pushed wires over
                                       u_bank1; antenna rounds grew them to 74     the bank onto the bus's tracks; the band is
                                                                                   now sized at 90% of its tracks (604.80 um)
band of 604.80 um                      13 markers of VSS on TopMetal1 outside the  a TopMetal2 strap ended at the die's top
                                       die                                         edge, and its vias' TopMetal1 enclosure
                                                                                   over the banks' pins stood 0.22 um out
die straps spread evenly over the die  1,303 shorts on TopMetal1, all between      the straps moved 4.9 um off their phase,
                                       ``fbn_in`` bits over u_bank3                and the bus legs left their tracks; the
                                                                                   straps keep their phase and stop 5 um
                                                                                   short of the top edge
straps on their phase                  0 violations; sign-off electrical failed:   a buffer kept from synthesis on
                                       ``rebuffer2822/X`` 384.3 fF (at most 300)   ``tx_data[50]`` stood in the band's center;
                                                                                   kept port buffers now move beside their
                                                                                   ports like added ones
kept buffers beside their ports        0 violations, 0 antenna faults              (commit deed094)
=====================================  ==========================================  ==========================================

Result
------

The top is 3,170.40 x 2,540.16 um (1.248:1), the band 160 rows (604.80 um),
the channels 39.84 um and the bank 1,565.28 x 966.00 um (core 1,555.68 x
952.56 um, 52.1% at the floorplan). Sign-off's slack, electrical, antenna and
grid checks on the routed top of commit deed094 (``--only``, own folder):

=================================  =================  ==================
Figure                             1.12:1 (32e0c29)   1.25:1 (deed094)
=================================  =================  ==================
top setup, sign-off                +1.038 ns          +0.784 ns
top hold, sign-off                 +0.086 ns          +0.092 ns
bank setup, sign-off               +0.468 ns          +0.493 ns
bank hold, sign-off                +0.132 ns          +0.124 ns
top routing violations             0                  0
top antenna faults, sign-off       0                  0
=================================  =================  ==================

The flow's own timing on the routed top was +1.020 ns setup (func_slow) and
+0.051 ns hold (func_fast).
