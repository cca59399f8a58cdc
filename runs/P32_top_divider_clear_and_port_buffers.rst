==================================================
P32: the top's divider clear and its port buffers
==================================================

1 Cause
=======

The first whole sign-off runs of the top, on the layout of run P31, failed
three checks outside timing:

* structure, on the register port's OKAY responses and its unread address
  bits 1:0 and write data bits 31:25, which the interface document defines
  (sections 4.5 and 5);
* crossings, since the raw resets reached the data pins of the clk_axi
  divider's toggle flop and phase copy through the synchronizers'
  asynchronous assertion and the both-resets clear::

    fail reset/core_rst_n: core_rst_n to u_clock_reset.u_divider.divided:
      stage 1 of 2 (u_clock_reset.u_divider.divided) must feed one
      flip-flop of its own clock and nothing else, and feeds
      u_clock_reset.axi_reset_n, ... and 1089 more

* electrical, on 14 ports whose first cell was logic::

    fail port_buffers: 14 ports meet logic with no buffer or pad between:
      s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[2], ... and 9 more

Both runs were stopped by the machine running out of memory after these
items, at the grid and drop checks, while other runs went on beside them.

2 Fix
=====

The structure items are listed under ``[[allow]]`` with their reasons.  The
clear is formed from two flops that follow the synchronizers' conjunction
(commit 2bb266c); it comes one clk_axi period later, so the divider's phase
against the release is unchanged.  A first try with one flop after the
conjunction still failed, on that flop::

  fail reset/core_rst_n: core_rst_n to u_clock_reset.phase_clear: stage 1 of
    2 (u_clock_reset.phase_clear) must feed one flip-flop of its own clock
    and nothing else, and feeds u_clock_reset.u_divider.divided,
    u_clock_reset.u_divider.phase

With two, ``signoff run --only crossings,structure`` on the routed top
passed both (4 of 4 and 7 of 7 items).  At the top, each port whose loads or
driver are not a buffer now gets a buffer at its pin after placement
(commit c149e49, 196 ports).  Without them, a routed top with the new clear
had 247 such ports, since repair had buffered fewer of them.

3 Result
========

=====  ==============================  ==========  =========  ===========
Run    Top                             Setup (ps)  Hold (ps)  TNS (ps)
=====  ==============================  ==========  =========  ===========
P31    clear from the synchronizers    -30.0       -59.0      -125.2
P32    clear from two flops, buffers   -23.5       +2.1       -181.7
=====  ==============================  ==========  =========  ===========

The divider path's hold miss went with the new clear.  The worst setup ends
stay behind ``vout0_ready`` into decoder 0.  The top's bench passed its 15
runs on the new RTL, and the partitions' layouts are unchanged.

4 Open
======

The whole sign-off run S03 on this layout still found 157 ports that meet
logic, s_axi_araddr among them.  Only 123 of the 196 port buffers remain in
the final netlist, and the read address inputs have none; later repair
removed the others, and why the read address inputs got none at placement
has not been traced.  A port buffer on the constant s_axi_bresp[0] breaks
the 320 ps slew limit (380 ps).  The next pass should keep the port buffers
from repair and leave constant ports out.
