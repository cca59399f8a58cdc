===================================
S03: whole sign-off of the top
===================================

The top was taken through the whole ``signoff run`` on the layout of run
P32 (commit c149e49, partitions of runs P27 and P28), alone on the machine
with swap added, and recorded in ``runs/signoff.csv``::

  SIGNOFF FAIL splicer (not signed off): 25 passed; failed: drc, slack,
  electrical, levels

The failing items::

  drc         4 markers of V5.M5.EN.1 at y = 138.75 um (827 of 4,131 windows)
  slack       setup/func/SS -55.0 ps, both_held[0] to the divider's phase copy
              hold/shift/FF -35.2 ps, 1,121 ends in the register block
  electrical  157 ports meet logic with no buffer; one port buffer at 380 ps slew
  levels      no run of its own judged the partitions' GDS in this build folder

structure, crossings, equiv, rtl, bench, coverage, gatesim, mutants, lvs,
power (311.8 mW), ir, routing, clocks, sdc and the rest passed. Two earlier
whole runs on the layout of run P31 were stopped by the machine running out
of memory at the grid and drop checks (run P32's record gives their
failures). All failing items stand in the pending list.
