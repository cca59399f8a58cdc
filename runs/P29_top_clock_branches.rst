===================================================
P29 and P30: clock branches of the partitions at top
===================================================

1 Runs
======

P29 built one tree from the clock port for every sink of the top, the
partitions' clock pins among them.  The tree builder reported a latency of
407 to 734 ps and 326 ps of skew::

  [INFO CTS-0901]  Latency 407.3 - 733.6 ps, skew 326.3 ps

The partitions' registers came some 300 ps after the top's, and the tree
stage read 476 ns of hold TNS.  The clk_axi registers came 270 ps after the
clk registers, behind the divider's toggle flop, its select and their own
tree.  The run was stopped before routing.

2 Cause
=======

Each partition's own tree is 200 to 250 ps deep, and its timing view gives
that latency.  The tree builder balances every sink of one net to a common
arrival at its pins, so the partition pins were reached with the top's
registers and their registers a tree's depth later.  The same holds for the
divider, whose clock reaches the clk_axi registers through the toggle flop
and the clk_axi tree.

3 Fix
=====

The clock port now drives three root buffers, for the top's registers and
SRAMs, for the five partition pins, and for the divider's toggle flop and
select.  Trees are built on each, and the earlier of each branch and the
top's branch is delayed at its root by SLVT buffers until its registers meet
the top's on average.  P30, on the same netlist::

  divider clock pass 3: mean lead -6.7 ps, clk_axi -6.7
  block clock pass 3: mean lead -4.8 ps, u_encoder -10.5, u_decoder0 -3.1, ...

=========  ======================  =====================
Run        Latency, slow corner    Hold after tree (ps)
=========  ======================  =====================
P29        407 to 734 ps           -641
P30        99 to 514 ps            -200
=========  ======================  =====================

The remaining spread is the divider's toggle flop, which runs some 350 ps
ahead of the other registers on purpose.  Its own data path to the phase
copy (about -97 ps of hold) is padded as a listed path.

4 Unchecked
===========

The balance is made at the slow corner only, on estimated wires, and with
the partitions' views of the time.
