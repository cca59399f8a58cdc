=========================================
S12 and S13: whole sign-off of runs P43
=========================================

1 Runs
======

The decoder's whole sign-off (S12) was made on the layout of run P43.1 and
the top's (S13) on the layout of run P43.2, each from a separate checkout of
the commit named in the following table, so that no file changed under it.
The encoder's layout is that of run P41.4, and its whole run of S09 stands.
The top's levels check reads the partitions' reports in the same build
folder. Both runs were made with ``--record``, so that their figures went
to ``runs/signoff.csv``. No other large run shared the machine with the
top's.

=========  ========  =========  ==========  =======================
Level      Commit    Cores      Minutes     Peak of one process
=========  ========  =========  ==========  =======================
decoder    dc6bd3e   8          23.3        8.4 GB
top        697bb68   8          228.9       40.0 GB
=========  ========  =========  ==========  =======================

A first run of S12 was started before the flow had written the decoder's
new GDS. Its LVS check compared the new database with the GDS of P42.3 and
failed (1,457,069 shapes missing), and the run was stopped and started
again once the GDS was written.

2 Decoder
=========

The last line of the decoder's run was the following::

  SIGNOFF PASS decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a checkout outside the project's own
folder. Excerpts of the report are given in the following table, beside
those of run S10.

========================  ==========================  ==========================
Item                      S10 (P42.3)                 S12 (P43.1)
========================  ==========================  ==========================
synthesized cells         63,290                      63,435
setup at SS               +0.2 ps, rd_ret_data[194]   +1.8 ps, rd_ret_data[75]
                          to its pin register         to its pin register
hold at FF                +1.7 ps, vout_ready to      +0.7 ps, rd_ret_data[63]
                          u_egress.vout_data[28]      to its pin register
static drop VDD / VSS     0.48% / 0.53%               0.52% / 0.50%
power on the workload     43.0 mW                     43.3 mW
mutants, own bench        26 of 30, 20 of 20          26 of 30, 20 of 20
coverage, own bench       99.8% lines, 98.7%          99.6% lines, 98.8%
                          branches                    branches
========================  ==========================  ==========================

The four surviving mutants of the draw are those of run S09, which change
no output for any input that the design can receive (coverage notes,
section 4).

3 Top
=====

The last line of the top's run was the following::

  SIGNOFF FAIL splicer (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check passed but the static drop, whose lines were the following::

  FAIL  ir           0 of 2 items passed, 9855 s
          fail drop/VDD: 2.2136 % (at most 2), 15.5 mV at clkbuf_6_5__f_clk_top_root (431.514, 94.23)
          fail drop/VSS: 2.199 % (at most 2), 15.4 mV at clkbuf_6_5__f_clk_top_root (431.514, 94.5)

The worst point is a BUFx24 clock buffer of the top's tree, which the tree
stage placed in the 12 um channel between the two SRAM macros of bank 0,
pair 2 (x 428.3 to 440.3 um). The lowest voltage of each 25 um bin of the
drop's node voltages was read from the check's VDD voltage file. The bin
around that buffer reads 2.21%, and every other bin of the die at most
1.18%. The same bin read 1.06% on P42.6 (run S11), where that buffer was a
BUFx16f elsewhere. Why the channel's rails carry that buffer so poorly was
not examined further. The two items are listed in the pending list, and
the fix needs a new top layout and another whole run. Excerpts of the
report are given in the following table, beside those of run S09.

========================  ==========================  ==========================
Item                      S09 (P41.4)                 S13 (P43.2)
========================  ==========================  ==========================
setup at SS               +4.0 ps                     +10.6 ps, vout3_ready to
                                                      decoder 3
hold at FF                +1.5 ps                     +2.9 ps, in the register
                                                      block
static drop VDD / VSS     1.33% / 1.37%               2.21% / 2.20%, failed
power on the workload     571.3 mW                    570.5 mW
mutants, own bench        27 of 30, 19 of 20          27 of 30, 20 of 20
coverage, own bench       99.7% lines, 98.5%          99.4% lines, 98.3%
                          branches                    branches
========================  ==========================  ==========================

The run took 229 minutes, and its largest process peaked at 40.0 GB.
