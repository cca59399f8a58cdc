=========================================
P03: placer buffers removed before repair
=========================================

1 Run
=====

The first top placements (P02) missed by up to 801 ps between the register
block and the decoder links.  One such path, from
``u_reg_block.cfg_win_x1[9]`` to ``g_link[0].u_link``, ran through 22
buffers.  Their places showed the chain running south down the spine to
295 um, back north to 465 um and south again to 198 um::

  rebuffer8689      588.3  295.1
  load_slew99881    588.4  304.0
  ...
  load_slew99885    585.0  437.9
  rebuffer8687      577.2  464.9
  load_slew99918    582.1  439.3
  ...
  load_slew99924    589.1  231.1

2 Cause and fix
===============

Timing-driven placement had added 62,445 buffers of its own at the top.
Repair then built on them, and their order no longer followed the
placement.  The placement stage now removes all buffers after the
timing-driven placement and repairs from the bare netlist.  The link paths
left the worst list, as the following table shows.

=====  ===================  =========  ==========  =================
Run    Buffers              WNS (ps)   TNS (ns)    Worst link path
=====  ===================  =========  ==========  =================
P02    kept                 -956.3     -229.3      -801.4 ps
P03    removed              -960.3     -197.7      not in the list
=====  ===================  =========  ==========  =================

The worst end in both runs is the asynchronous reset path of P11, which
the change does not touch.  In the decoder the same change took WNS from
-295 to -279 ps.

3 Register block region
=======================

These runs also showed the register block spread over the middle of the
die.  Its region had been emptied by the scan swap, which makes each
flip-flop anew: 2,083 members after the floorplan, none after the swap.
The swap now takes each flip-flop out of its group and puts the new one
back, and the register block stays in the north.
