===============================================
P36: the top's shift stage and hold aim
===============================================

1 Cause
=======

With the router reading the tables as sign-off does and the partitions of
run P35 in place, the top's final stage met at +4.6 ps setup and +2.2 ps
hold (run P36.1, at 8 threads).  Sign-off's ``--only slack`` run on that
layout read setup at +5.4 ps, but missed hold in two places::

  hold/func/FF   -0.8 ps, 3 ends: bank 1 pair 3's SRAM data pins (wd_in[115])
  hold/shift/FF  -12.2 ps, 19 ends: u_reg_block.cfg_win_x0[7] to win_x0[9]/SI
  hold/shift/TT  -1.4 ps, 1 end: the same path

The SRAM pin's clock arrives through the top's longest branch.  Along it
the router read 332.0 ps where sign-off read 338.0 ps, most of it at one
branch buffer driving 25 fF of M5 and M6 (38.3 ps against 41.6 ps), so the
router read that pin's hold 4.1 ps better than sign-off.  The partitions'
clock nets are short, and there the two readings agreed to 0.4 ps.

The shift-mode misses lie on scan paths from clk_axi's registers to clk's.
In the shift mode both run from clk, clk_axi's through the clock select's
A1 leg, which the tree stage matches to the divider's leg to within one
buffer on estimated wires.  No stage of the flow timed the shift mode, and
flat timing found the same paths at -6.5 ps.

2 Changes
=========

* A shift stage between route and final, at the top only, repairs hold on
  extracted wires in a session that holds only the shift constraints.
* Hold padding aims at 6 ps at the top's SRAM data pins (4.1 ps of gap and
  2 ps more) and at 4 ps at the encoder's (2.1 ps of gap, run S05.1), and
  at 2 ps elsewhere.

Each run took the top from its clock tree to its final stage.  Slacks are
the router's final reading.

======  ==================================================  =======  ==========  =========
Run     Change                                              Threads  Setup (ps)  Hold (ps)
======  ==================================================  =======  ==========  =========
P36.1   partitions of P35, flow of commit 492af1b           8        +4.6        +2.2
P36.2   shift stage                                         8        +8.2        +2.3
P36.3   shift stage, hold aim 6 ps everywhere               6        +4.5        +6.2
P36.4   P36.3 at 4 threads, encoder within its outline      4        +6.2        +6.1
P36.5   P36.4, encoder's hold aim 4 ps everywhere           4        -4.3        +6.1
P36.6   P36.5, top's aim 6 ps at SRAM pins, 2 elsewhere     4        -15.1       +2.2
P36.7   P36.6, encoder's aim 4 ps at its SRAM pins only     4        -6.4        +5.6
======  ==================================================  =======  ==========  =========

P36.7 is the layout that the flow builds.  Its setup misses lie on three
video input paths into the encoder (vin1_data[75] at -6.4 ps, TNS
-14.7 ps) and one return register of the crossbar (-3.2 ps).  The video
ports' window is shared between the top's long leg from the west pins
(about 200 ps) and the encoder's port flops, whose budget was set 15 ps
above the top's arrival of run P34.  Each change of either side's hold
padding moved it by 5 to 20 ps, which is the run-to-run swing that runs
P36.4 to P36.7 show; no layout of this record closed both sides with a
margin.

Flat timing of P36.2 found the shift-mode hold met, and the functional
setup 3.5 ps short inside the encoder's DCT row stage, which the encoder's
own final stage reads at +2.4 ps and sign-off at +3.1 ps.

3 Sign-off of the result
========================

Sign-off's ``--only slack`` run on P36.7 read::

  setup/func/SS  -7.2 ps, 12 ends, TNS -36.7 ps: vin1_data[77] into the encoder

and passed every other slack item, hold at FF in both modes (+0.7 ps) and
the SRAM data pins included.  The router had read the same ports at
-6.4 ps.  The whole sign-off of the top was not run: its drc alone cuts 827
windows and took about 2.8 h on every core at run S03, and a drc run on
P34 at 6 cores was stopped after 55 windows.
