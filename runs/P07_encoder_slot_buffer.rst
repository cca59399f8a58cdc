=================================================
P07: slot buffer lower on the encoder's east side
=================================================

1 Run
=====

In P06 the write port registers of ``wr_data`` stood up to 160 um from
their pins, and the output path missed by 64 ps.  The slot buffer, which
the write port reads, was moved from the north-east corner to the east
side just north of the coefficient store, and the ``wr_`` pins to the
middle 60% of the east edge, to bring the registers, the macro pins and
the output pins together.

2 Result
========

The routes crowded at the corner between the slot buffer and the
coefficient store, and timing got worse, as the following table shows.

=====  ================  =========  ==========  ========  ====================
Run    Slot buffer       WNS (ps)   TNS (ns)    Overflow  Die over 100% demand
=====  ================  =========  ==========  ========  ====================
P06    north-east        -65.5      -20.1       0         24.3%
P07    east, lower       -74.2      -31.4       123       37.7%
=====  ================  =========  ==========  ========  ====================

The slot buffer went back to the north-east corner and the pins to the
middle 80% of the edge.  The crowding at the slot buffer's pin face
remains (131% of what detailed routing can fill at its worst gcell in
P08) and is left for the routing stage to judge.
