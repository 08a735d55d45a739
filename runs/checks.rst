Project checks beside sign-off
==============================

Run with ``make scan-check`` and ``make reset-x-check`` at commit 81ba243, on
the final netlists of both levels (10_finish) for the scan shift, and on the
RTL and the synthesized netlists for the unknowns after reset.

Scan shift through every chain
------------------------------

::

  fdb_bank at 10_finish: build/checks/views/fdb_bank/10_finish.net.v. fdb_top at 10_finish: build/checks/views/fdb_top/10_finish.net.v.
  chain                  input               flops  inv   seen  result
  scan_bank0_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank0_out[1]      scan_bank_in[1]       981    0    981  pass
  scan_bank0_out[2]      scan_bank_in[2]       981   66    981  pass
  scan_bank0_out[3]      scan_bank_in[3]       982   26    982  pass
  scan_bank1_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank1_out[1]      scan_bank_in[1]       981    0    981  pass
  scan_bank1_out[2]      scan_bank_in[2]       981   66    981  pass
  scan_bank1_out[3]      scan_bank_in[3]       982   26    982  pass
  scan_bank2_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank2_out[1]      scan_bank_in[1]       981    0    981  pass
  scan_bank2_out[2]      scan_bank_in[2]       981   66    981  pass
  scan_bank2_out[3]      scan_bank_in[3]       982   26    982  pass
  scan_bank3_out[0]      scan_bank_in[0]       981    0    981  pass
  scan_bank3_out[1]      scan_bank_in[1]       981    0    981  pass
  scan_bank3_out[2]      scan_bank_in[2]       981   66    981  pass
  scan_bank3_out[3]      scan_bank_in[3]       982   26    982  pass
  scan_top_out[0]        scan_top_in[0]       1328    4   1328  pass
  scan_top_out[1]        scan_top_in[1]       1328    4   1328  pass
  scan_top_out[2]        scan_top_in[2]       1329   22   1329  pass
  scan_top_out[3]        scan_top_in[3]       1328    6   1328  pass
  scan_top_out[4]        scan_top_in[4]       1328   12   1328  pass
  scan_top_out[5]        scan_top_in[5]       1329    2   1329  pass
  scan_top_out[6]        scan_top_in[6]       1328   22   1328  pass
  scan_top_out[7]        scan_top_in[7]       1329    4   1329  pass
  
  fdb_top   10627 registers, 10627 on the chains
  u_bank0    3925 registers, 3925 on the chains
  u_bank1    3925 registers, 3925 on the chains
  u_bank2    3925 registers, 3925 on the chains
  u_bank3    3925 registers, 3925 on the chains
  SCAN SHIFT PASS: 24 chains over 1369 cycles of 40 ns

Unknown control outputs after reset
-----------------------------------

::

  RTL
  RESET X PASS: no unknown control output in 88 cycles from cycle 4; the reset notice and 8 frames seen
  netlists build/fdb_top/1_synth.v and build/fdb_bank/1_synth.v
  RESET X PASS: no unknown control output in 88 cycles from cycle 4; the reset notice and 8 frames seen
