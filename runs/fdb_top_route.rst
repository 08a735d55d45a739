Top routing on the current netlist
==================================

The top placed at commit 1a3a57f (see the placement record) was taken
through 8_clock_tree, 9_route and 10_finish on the rebuilt bank's views. The
flow's own timing on the routed layout, with its extraction rules (an
estimate until sign-off extracts it):

===========  =========  ========
Scene        Setup      Hold
===========  =========  ========
func_slow    +1.155 ns  +0.220 ns
func_fast    +2.991 ns  +0.039 ns
shift_slow   +23.739    +0.220 ns
shift_fast   +27.266    +0.039 ns
===========  =========  ========

Detailed routing ended with 4,561 violations (3,740 shorts, 791 metal
spacing), 4,542 of them on TopMetal1, and 299 nets with antenna faults. By
x position they lie between 1,600 and 2,600 um, over the east column of banks
(``u_bank1`` and ``u_bank3``, mirrored about the y axis), where the
northbound bus runs in its corridor. The west column, carrying the southbound
bus over unmirrored banks, is nearly clean. The likely cause is that the
corridor that the top reserves for the east column does not match the
TopMetal1 straps of the mirrored bank's abstract, so bus wires are laid over
the bank's straps. This has not been confirmed from the layout picture yet;
the corridor position of the mirrored banks in the floorplan script is the
first thing to read. The layout is not usable for DRC or LVS sign-off until
then.
