===================================================================
P15 and P16: port registers beside their pins, chains from the pins
===================================================================

1 Runs
======

P13 and P14 placed the encoder and decoder netlists of commit 6a3c9a4 with
the flow of that commit.  The encoder missed by 59.5 ps.  Its worst path ran
from ``vin3_data[59]`` to the register of that pin, which the placer had put
309 um from the pin.  The ``wr_data`` and ``wr_row_last`` registers stood
150 um from their pins, and the ``scan_in`` paths missed because the chain
heads stood up to 279 um from their pins::

  slack   start                        end                                 distance
  -59.5   vin3_data[59]                u_ingress.g_port[3].u_port.pin_data[59]/D  309.5 um
  -37.1   scan_in[7]                   u_write_port.wr_data[253]/SI        278.6 um
  -19.0   u_write_port.wr_data[211]    wr_data[211]                        149.6 um
  -18.1   u_write_port.wr_row_last     wr_row_last                         149.8 um

The decoder met timing, but its worst path was also a scan input
(``scan_in[7]``, +12.2 ps), and one of its pin registers
(``win_y1_q[33]``) stood 106 um from its pin.

2 Cause
=======

A pin pulls its register only through one net, so the placer puts the
register where its loads or drivers lie.  The chains were ordered on a
wire-length sketch before the timing-driven placement, which then moved the
flip-flops, so the chain heads and tails ended far from the scan pins and
the chain nets ran across the whole partition.

3 Fix
=====

The placement stage now finds the registers of every partition port from
the netlist and fixes them on the nearest free sites beside their pins
before global placement (``flow/port_registers.tcl``).  Repair sizes no
fixed cell, so they are freed for repair and fixed again after the last
legalization.  The chains are stitched on the timing-driven placement.  The
flip-flop nearest each scan pin ends its chain, and the rest run out and
back through strips across the scan edge, whose pins are spread in chain
order.  The same netlists gave the following figures.

=======  ======  =========  ==========  =============  ==============  ===========  =========
Level    Run     WNS (ps)   TNS (ns)    Worst port     Farthest pin    Chain ends   Wire (um)
                                        path (ps)      register (um)   (um)
=======  ======  =========  ==========  =============  ==============  ===========  =========
encoder  P13     -59.5      -1.896      -59.5          309             279          1,285,106
encoder  P15     +20.3      0.0         +27.2          20              34           796,381
decoder  P14     +12.2      0.0         +12.2          106             not read     588,190
decoder  P16     +28.9      0.0         +47.1          5               1.4          421,301
=======  ======  =========  ==========  =============  ==============  ===========  =========

The share of the encoder that asks for more than detailed routing can fill
fell from 21.2% to 2.7%.  The wire fell with both changes together, and the
share of each was not measured.  The logic paths inside the encoder, which
missed by up to 30 ps in P13, also met.

4 Open points
=============

Eighteen decoder inputs reach their registers through the gate of a
synchronous reset (``cfg_enable``, ``cfg_in_done``, ``cfg_in_lost``,
``cfg_lat_clear``, ``cfg_probe``, ``cfg_store_ready``, ``cfg_win_enable``,
``rd_req_credit`` and ``rd_ret_valid``).  The flow places gate and register
at the pin, and these paths meet with 78 ps or more, but the partition rule
allows only a buffer there.

The worst port paths are the scan outputs, at +27 ps in the encoder and
+47 ps in the decoder, with ideal clocks.  The port registers stand at the
partition edge, where the clock tree will arrive late against its mean, so
these paths must be read again after the tree.  Hold was not checked.
