=======================================
S09: whole sign-off of run P41.4
=======================================

1 Run
=====

The three levels' whole sign-off runs were made on the layouts of run P41.4
as the flow builds them, each from a separate checkout of the commit named
in the following table, so that no file changed under it. The partitions
ran side by side in a build folder that held copies of their layouts, and
their reports were copied beside the top's layout before the top's run,
whose levels check reads them. The partitions' GDS in both folders are the
same, byte for byte. Every run was made with ``--record``, so that its
figures went to ``runs/signoff.csv``. No other large run shared the machine
with the top's.

=========  ========  =========  ==========  =======================
Level      Commit    Cores      Minutes     Peak of one process
=========  ========  =========  ==========  =======================
decoder    b319bbc   4          30.2        8.0 GB
encoder    b319bbc   4          37.0        10.1 GB
top        b319bbc   8          150.6       39.1 GB
=========  ========  =========  ==========  =======================

2 Verdicts
==========

The last lines of the three runs were the following::

  SIGNOFF PASS decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS encoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL splicer (not signed off): 26 passed; failed: slack, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a checkout outside the project's own
folder. ``signoff lock`` in the project's folder passes.

Excerpts of the partitions' reports are given in the following table.

========================  ==========================  ==========================
Item                      Encoder                     Decoder
========================  ==========================  ==========================
setup at SS               +1.8 ps, vin1_data[51] to   +5.0 ps, rd_ret_data[87]
                          its pin register            to its pin register
hold at FF                +1.1 ps, vin3_data[34] to   +0.7 ps
                          its pin register
static drop VDD / VSS     0.86% / 0.75%               0.64% / 0.57%
power on the workload     85.4 mW                     43.8 mW
mutants, own bench        28 of 30, 20 of 20          26 of 30, 20 of 20
coverage, own bench       99.2% lines, 99.2%          99.8% lines, 98.5%
                          branches                    branches
========================  ==========================  ==========================

The encoder's drop rose from 0.35% (run S08) to 0.86%, at a clock buffer of
its tree, against the partition's limit of 1%. The cause was not examined.

3 Top
=====

The top's two failing items were the following::

  slack  fail pending/hold/shift/FF: nothing fails under the pending row splicer:slack:hold/shift/FF: remove the row
  goals  fail pending/die_area_um2: nothing fails under the pending row splicer:goals:die_area_um2: remove the row

Both items of the design passed, and the two rows that covered their
misses of run S08 were still in the pending list of the commit that was
run. Sign-off fails a pending row that covers nothing. The rows are gone
from the commit of this record, and no whole run of the top has been made
without them. Excerpts of the top's report are given in the following
table.

=====================  ============================================================
Item                   Result
=====================  ============================================================
setup at SS            +4.0 ps, vout0_ready to u_decoder0/vout_ready
hold at FF             +1.5 ps, u_reg_block.win_x0[17] to cfg_win_x0[17]
hold in the shift      +11.6 ps, a bank pair's write data register to its macro
mode at FF             (S08: -6.7 ps on 10 scan paths of the register block)
die area               408,748 um2, at most 408,749 (S08: 409,235)
static drop            1.33% on VDD, 1.37% on VSS, at most 2%
power on the workload  571.3 mW at TT, partitions included
bench goals            slices 192 cycles apart at the encoder, 1.00 sample per lane
                       per cycle at the decoders, read latency 8 cycles
=====================  ============================================================

Every other check passed, the levels check among them, which read the
partitions' whole runs above.
