=============================================
S01 and S02: whole sign-off of the partitions
=============================================

1 Runs
======

The encoder (S01) and the decoder (S02) were each taken through the whole
``signoff run``, one after the other, on the layouts of runs P28 and P27 as
the flow rebuilds them at commit 764d428, and recorded in
``runs/signoff.csv``.  Each failed on slack alone::

  SIGNOFF FAIL encoder (not signed off): 26 passed; failed: slack
  SIGNOFF FAIL decoder (not signed off): 26 passed; failed: slack

The slack items that failed were these::

  encoder  setup/func/SS  -0.018808 ns, u_dct.u_column.even_b[0][3] to y_out[13]; 67 of 42316 ends
  encoder  hold/func/FF   -0.008474 ns, scan_in[7] to u_store.word_q[215]/SI; 17 of 42316 ends
  encoder  hold/shift/FF  -0.008483 ns, the same path
  decoder  setup/func/SS  -0.006011 ns, scan_in[0] to u_fetch.rd_req_bank[0]/SI; 65 of 26532 ends

Their main figures were the following.

=======================  ==========  ==========
Figure                   Encoder     Decoder
=======================  ==========  ==========
Die area                 35,629 um2  18,003 um2
Cell area                14,503 um2  10,080 um2
Wire length              628 mm      309 mm
Power (workload)         85.1 mW     42.9 mW
Worst static drop        0.55%       0.71%
Tree latency (mean)      200 ps      (passed)
Skew at registers        31 ps       (passed)
=======================  ==========  ==========

2 Earlier runs
==============

A first whole run of the encoder, on the layout before the SLVT tree was
final, also failed equiv, rtl and structure on one register, whose data pin
was tied low by a net that had kept the name of a scan output port, and ir
at 1.14% of VDD against the partition's 1%.  The tie net is now renamed
before the port takes a net of its own, and the encoder's M5 straps stand
2.7 um apart in place of 5.4 um.  Both checks passed in S01.

3 Open
======

The encoder's setup misses lie in the DCT column stage, which the router's
own timing read at +3.5 ps, and the decoder's on the scan inputs, read at
+1.5 ps after their hold padding.  The encoder's hold misses are input-port
paths whose window the port budget and the clock derates leave too narrow.
All three stand in the pending list.  The decoder's report folder was later
overwritten by a placed-layout run, so its figures above come from its log
and the recorded row.
