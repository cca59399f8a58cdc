=============================================
P01: first full-size placement of the decoder
=============================================

1 Run
=====

The decoder netlist of the first synthesis (57,833 cells, 10,324 registers)
was placed with the flow as it first stood: wire-length placement, scan
stitching, timing-driven placement, design repair and setup repair, at the
slow corner with 5% derates.  Setup missed by 295 ps at the worst end.

2 Cause
=======

The failing ends were read by register group.  Logic, not wire, made up
the paths, and no group had more than 100 um between its registers, so the
floorplan was not the cause.  The worst groups are listed below.

=========================  ==========  ========  =========  ==========
Register group             Slack (ps)  Logic     Wire       Distance
=========================  ==========  ========  =========  ==========
``g_lane[5].u_lane``       -279.0      818 ps    68 ps      57 um
``u_idct.u_row_pass``      -274.7      723 ps    38 ps      46 um
``u_idct.u_column_pass``   -264.5      763 ps    36 ps      38 um
``g_lane[0].u_dequant``    -261.7      761 ps    62 ps      36 um
``u_stage.u_staging``      -255.2      765 ps    61 ps      38 um
=========================  ==========  ========  =========  ==========

3 Fix and result
================

The paths went back to the RTL as logic depth in the lanes, the inverse
transform and the dequantizer.  The pipelined RTL placed with positive slack
in P09, on the same floorplan rules, as the following table shows.

=====  =========  =========  ==========  ===========
Run    Cells      WNS (ps)   TNS (ns)    Utilization
=====  =========  =========  ==========  ===========
P01    57,833     -295.2     -543.4      67%
P09    59,417     +12.3      0.0         66%
=====  =========  =========  ==========  ===========

The two runs differ in netlist and in the placement settings of P04 and
P05 as well, so the table shows the state, not the share of each change.
