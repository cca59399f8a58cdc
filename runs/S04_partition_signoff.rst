=============================================
S04 to S06: whole sign-off of the partitions
=============================================

1 Runs
======

The decoder (S04) and the encoder (S06) were each taken through the whole
``signoff run`` on the layouts that the flow builds at commit ab0bbb0
(decoder of run P35.3, encoder of run P36.7), and recorded in
``runs/signoff.csv``::

  SIGNOFF PASS decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS encoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their main figures were the following.

=======================  ==========  ==========
Figure                   Encoder     Decoder
=======================  ==========  ==========
Die area                 35,629 um2  17,996 um2
Cell area                14,558 um2  10,149 um2
Synthesized cells        81,652      59,212
Setup slack              +0.3 ps     +5.5 ps
Hold slack               +2.7 ps     +2.3 ps
Power (workload)         85.5 mW     43.0 mW
Worst static drop        0.52%       0.61%
Mutants caught           28 of 30    27 of 30
Control mutants caught   20 of 20    20 of 20
=======================  ==========  ==========

The decoder's die is 6 um2 under the outline of the RTL freeze, since its
netlist for the derived budgets is a little smaller.  The encoder took four
runs.

* S05.0, on the layout of run P35.4: every check passed but goals.  The
  netlist for the new budgets (81,652 cells against 81,303) had sized a
  die of 35,680 um2, over the goal of 35,630 um2.  The partitions' cores
  are now bounded by the freeze's outlines.
* S05.1, on the encoder laid out within its outline (run P36.4):
  hold/func/FF and hold/shift/FF -0.5 ps at one SRAM data pin (wd_in[80]
  of the fourth macro), which the router had read at +1.6 ps.  The run was
  stopped there.
* S05, with a hold aim of 4 ps everywhere (run P36.5): SIGNOFF PASS, setup
  +0.5 ps and hold +2.2 ps.  That aim took setup from the top's video
  ports, so it was kept for the SRAM data pins alone.
* S06, on the encoder of run P36.7: SIGNOFF PASS.  Its setup slack of
  +0.3 ps lies at a video port (vin0_data[78]), where the window between
  the port's budget and its hold padding is narrow, so it is no margin.

The mutants that survive are listed in the Frame-Store Splicer Code
Coverage, section 7.

2 Not run
=========

No [[fault]] is listed and no view is frozen or rebuilt, so faults, frozen
and rebuilt are not applicable.  The kit has no antenna rules.  The levels
check applies to the top only.
