======================================
Frame-Store Splicer Flat Timing
======================================

1. Method
=========

The top and its five partition placements are timed as one design. The
top's netlist holds the encoder and the decoders as instances of their own
modules, so the top netlist and the two partition netlists are linked into
one hierarchy. The top's parasitics are read at the root, and each
partition's parasitics are read into every placement of that partition
(``u_encoder`` and ``u_decoder0`` to ``u_decoder3``). Paths that cross a
partition boundary are then timed through the real cells and wires on both
sides, which the partition timing models cannot show.

The constraints are the top's own for each mode, read after the 5% cell and
net derates, with every clock propagated. The SRAM macros have a typical
view only and are timed with their 10% derates at both corners, so every
figure that involves a macro is an estimate. Each mode is timed at each
corner in a session of its own, as listed in the following table.

======  ======  ==================================  =============================
Mode    Corner  Cell libraries                      Constraints
======  ======  ==================================  =============================
func    slow    SS, LVT, RVT and SLVT                ``constraints/splicer_func.sdc``
func    fast    FF, LVT, RVT and SLVT                ``constraints/splicer_func.sdc``
shift   slow    SS, LVT, RVT and SLVT                ``constraints/splicer_shift.sdc``
shift   fast    FF, LVT, RVT and SLVT                ``constraints/splicer_shift.sdc``
======  ======  ==================================  =============================

ASAP7 has one set of extraction rules, so one parasitics file per level
serves both corners.

Each session runs in OpenSTA, the timer of sign-off. Until run P37 the
sessions ran in the router, whose hierarchical session timed the CI to SN
arc of the full adder FAx1 at 66.5 ps where OpenSTA, and the router on the
encoder alone, take CI to CON to SN at 42.6 ps, and so read the encoder's
DCT row stage 24 ps worse than the encoder's own sign-off (sections 5.7 to
5.12 give those readings). A session takes about 13 minutes and 13 GB.

2. Inputs
=========

The routed final stage of each level gives ``final.v`` and ``final.spef``
under ``build/<level>/``. Before routing, any stage can be timed from a
stand-in: its database is opened, a global route is made, and the netlist
and the parasitics estimated on that route are written under
``build/flat/standin/<level>/``. The stand-in reads no constraints, because
the estimate leaves out ideal clock nets and nets held constant by case
analysis. Stages before the clock tree have no tree, so their clock
figures show one unbuffered net per level and are a test of the method,
not of the design.

3. Checks
=========

3.1 Slack
---------

Each session reports the worst and total negative slack for setup and hold
over all path groups, the 20 worst paths of each group in JSON and the 10
worst in full. The paths from ``clk_axi`` to ``clk`` and from ``clk`` to
``clk_axi`` are reported apart, for setup and hold, in the functional mode
(the shift mode has one clock).

3.2 Insertion delay and skew
----------------------------

Every register clock pin and macro clock pin is a sink, those of the
partitions included. Clock gates belong to the tree and are not sinks, and
neither are the registers in the fan-in of a generated clock's defining pin
(the clk_axi divider's toggle flop), which run ahead of the other registers
on purpose and which the port budgets leave out of the mean arrival too. The arrival of the rising edge at a sink is counted
from the ``clk`` port, and for ``clk_axi`` it includes the path through
the divider. The arrival of a sink is taken midway between its early and
late arrival, as the port budgets take it, so that the derates do not
count as skew. The insertion delay of a clock is the largest such arrival,
and its skew is the largest less the smallest. The early minimum and the
late maximum are reported beside them.

The limits in the following table apply to the functional mode at both
corners. In shift mode ``clk`` reaches the register block through the test
bypass in place of the divider, and at 200 MHz its skew is judged by hold
slack alone, so the shift figures are reported and not judged.

=========  ================================  ==========
Clock      Sinks                             Limit (ps)
=========  ================================  ==========
clk        flops and macro clock pins        646
clk_axi    flops                             765
either     skew within the clock             120
=========  ================================  ==========

3.3 Clock-path slew
-------------------

The slew at every pin that carries a clock (tree cells, gates, the
divider and the sinks) is written at each corner and mode. Where a
constraint file of the mode sets ``set_max_transition -clock_path``, every
such pin is held to that limit (a partition's limit to its own pins).
Where none does, the verdict says so and the slews are reported only.

3.4 Verdict
-----------

The verdict fails on any of the following:

* a missing netlist, parasitics file or library, a cell with signal pins
  and no library view, an error or a time-out of a session,
* a parasitics entry that names a pin or node the netlist lacks, or a
  driver with loads and no parasitics,
* a report line or file that cannot be read, or a sink on a falling edge,
* negative setup or hold slack, insertion delay or skew over its limit,
  or a clock pin over its slew limit, unless ``signoff/pending`` lists it.

A listed miss uses a row key of the form ``flat/setup/func/slow``,
``flat/hold/MODE/CORNER``, ``flat/insertion/CLOCK/MODE/CORNER``,
``flat/skew/CLOCK/MODE/CORNER`` or ``flat/slew/MODE/CORNER``, followed by
its figure and cause. A ``flat/`` row under which nothing fails is itself
a failure.

4. Use
======

The targets are listed in the following table.

=================  ==============================================================
Target             Action
=================  ==============================================================
``flat-timing``    four sessions, two at a time, then the verdict
``clock-tree``     insertion, skew and slew verdict from the last sessions' reports
``flat-bad``       one session with a 200 ps clock and a 5 ps clock-path slew limit
                   (``tests/cases/flat_bad``), which must fail on setup and slew
=================  ==============================================================

``FLAT_STAGE`` names the stage (``final`` by default, ``place`` for the
stand-ins), and ``FLAT_DIR`` the folder that holds ``<level>/<stage>.v``
and ``.spef``. Reports go to ``build/flat/<stage>/<mode>_<corner>/``, and
the verdict to ``build/flat/<stage>/verdict.txt``.

5. Results
==========

5.1 Routed layouts of run P45.1
-------------------------------

The run on the routed layouts of run P45.1 (the top of P45.1, commit
f834251, the decoder of P44.1 and the encoder of P41.4), made by the
project's CI steps from a clean clone, gave the following slack (ps), time
and peak memory for each session, with one thread per session and two
sessions side by side. The verdict is FLAT PASS. The run was made again on
the build folder of sign-off runs S19 to S21, after them, with the same
slack, insertion and skew, in 988, 997, 857 and 883 seconds.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   +10.0      0.0         24.8      0.0         981       13.4
func/fast   +176.2     0.0         9.2       0.0         1005      13.6
shift/slow  +52.2      0.0         24.8      0.0         934       13.4
shift/fast  +341.0     0.0         9.2       0.0         932       13.6
==========  =========  ==========  ========  ==========  ========  ========

Insertion and skew are given in the following table (ps).

======  ======  =======  ==================  =====  ==================
Mode    Corner  Clock    Insertion           Skew   Limit
======  ======  =======  ==================  =====  ==================
func    slow    clk      431.7 to 501.4      69.7   646, skew 120
func    fast    clk      295.7 to 343.5      47.8   646, skew 120
func    slow    clk_axi  470.9 to 482.9      12.0   765, skew 120
func    fast    clk_axi  294.6 to 310.1      15.5   765, skew 120
======  ======  =======  ==================  =====  ==================

The registers arrive at 447.3 to 494.3 ps at the slow corner for the top,
481.7 to 501.4 ps for the decoders and 431.7 to 462.6 ps for the encoder.
The clk_axi to clk crossing has 14.0 ps of hold and clk to clk_axi 37.0 ps
at the worse corner. The report gives the clock-pin slews without judging
them, since no constraint file sets a clock-path transition limit: 78.4 ps
at most at the slow corner and 70.3 ps at the fast one. The sign-off's
clocks check judges the slew at the typical corner.

5.2 Routed layouts of run P44.5
-------------------------------

The run on the routed layouts of run P44.5 (the top of P44.5, commit
401514d, the decoder of P44.1 and the encoder of P41.4) gave the following
slack (ps), time and peak memory for each session, with one thread per
session. The verdict is FLAT PASS.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   +10.0      0.0         24.8      0.0         748       13.4
func/fast   +175.5     0.0         9.2       0.0         786       13.6
shift/slow  +184.1     0.0         24.8      0.0         696       13.4
shift/fast  +400.9     0.0         9.2       0.0         694       13.6
==========  =========  ==========  ========  ==========  ========  ========

Insertion and skew are given in the following table (ps).

======  ======  =======  ==================  =====  ==================
Mode    Corner  Clock    Insertion           Skew   Limit
======  ======  =======  ==================  =====  ==================
func    slow    clk      436.8 to 512.5      75.7   646, skew 120
func    fast    clk      296.7 to 346.2      49.4   646, skew 120
func    slow    clk_axi  479.3 to 496.3      17.0   765, skew 120
func    fast    clk_axi  298.0 to 318.3      20.3   765, skew 120
======  ======  =======  ==================  =====  ==================

The registers arrive at 454.9 to 512.5 ps at the slow corner for the top,
487.0 to 507.6 ps for the decoders and 436.8 to 467.7 ps for the encoder,
whose branch has two delay cells fewer than the decoders'. The clk_axi to
clk crossing has 23.1 ps of hold and clk to clk_axi 36.4 ps at the worse
corner. The partition budget check finds all 157 port groups and
placements inside their budgets, the tightest the encoder's scan_in
maximum (256.7 ps against 260 ps).

5.3 Routed layouts of run P44.4
-------------------------------

The functional sessions on the routed layouts of run P44.4 (the top of
P44.4, the decoder of P44.1 and the encoder of P41.4, commit 593c716) gave
the following slack (ps), time and peak memory, with one thread per
session. Their verdict is FLAT PASS. The shift sessions were started and
stopped unfinished, to make room for the top's whole sign-off, and have not
run on these layouts.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   +6.8       0.0         24.8      0.0         759       13.4
func/fast   +158.6     0.0         2.3       0.0         769       13.5
==========  =========  ==========  ========  ==========  ========  ========

Insertion and skew are given in the following table (ps).

======  ======  =======  ==================  =====  ==================
Mode    Corner  Clock    Insertion           Skew   Limit
======  ======  =======  ==================  =====  ==================
func    slow    clk      454.2 to 531.2      77.0   646, skew 120
func    fast    clk      300.3 to 362.9      62.6   646, skew 120
func    slow    clk_axi  501.6 to 515.7      14.1   765, skew 120
func    fast    clk_axi  313.2 to 322.6      9.3    765, skew 120
======  ======  =======  ==================  =====  ==================

The registers arrive at 454.2 to 516.1 ps at the slow corner for the top,
483.6 to 518.3 ps for the decoders and 500.3 to 531.2 ps for the encoder.
The clk_axi to clk crossing has 55.0 ps of hold and clk to clk_axi 36.6 ps
at the worse corner. The partition budget check judges 157 port groups and
placements and finds 154 inside their budgets. The encoder's cfg_width
minimum (-30.4 ps against -30 ps), rst_n minimum (-31.0 ps against -25 ps)
and scan_in minimum (-0.8 ps against 0 ps) lie outside, and the pending
list holds them with their cause (run record P44).

5.4 Routed layouts of run P43.2
-------------------------------

The run on the routed layouts of run P43.2 (the top of P43.2, the decoder
of P43.1 and the encoder of P41.4, commit 697bb68) gave the following slack
(ps), time and peak memory for each session, with one thread per session.
The verdict is FLAT PASS.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   +1.8       0.0         22.0      0.0         1,115     13.4
func/fast   +166.1     0.0         3.1       0.0         1,177     13.5
shift/slow  +96.5      0.0         22.0      0.0         1,077     13.4
shift/fast  +356.8     0.0         8.6       0.0         1,083     13.5
==========  =========  ==========  ========  ==========  ========  ========

Insertion and skew are given in the following table (ps). The divider's
toggle flop is left out in both modes as clk_axi's source.

======  ======  =======  ==================  =====  ==================
Mode    Corner  Clock    Insertion           Skew   Limit
======  ======  =======  ==================  =====  ==================
func    slow    clk      418.7 to 495.8      77.1   646, skew 120
func    fast    clk      278.2 to 338.9      60.6   646, skew 120
func    slow    clk_axi  459.0 to 469.0      10.1   765, skew 120
func    fast    clk_axi  283.3 to 293.8      10.5   765, skew 120
shift   slow    clk      418.7 to 495.8      77.1   646, skew 120
shift   fast    clk      278.2 to 338.9      60.6   646, skew 120
======  ======  =======  ==================  =====  ==================

The worst setup path runs from the vout3_ready port to decoder 3's egress
registers, and the worst hold path lies in the top's register block. The
registers' mean arrivals at the slow corner are 457.2 ps for the top,
472.9 ps for the encoder, and 478.1, 480.2, 479.8 and 487.4 ps for
decoders 0 to 3. The clk_axi to clk crossing has 63.5 ps of setup and 3.1
ps of hold at the worse corner, and clk to clk_axi 318.1 ps and 37.1 ps.
The partition budget check (``make port-budgets``) judges 157 port groups
and placements and finds every one inside its budget. The tightest are the
encoder's cfg_height and cfg_width minimums (-28.7 ps against -30 ps), its
rst_n minimum (-23.6 ps against -25 ps) and its scan_in maximum (249.9 ps
against 260 ps).

5.5 Routed layouts of run P41.4
-------------------------------

The run on the routed layouts of run P41.4 (commit b319bbc) gave the
following slack (ps), time and peak memory for each session, with one
thread per session. The verdict is FLAT OPEN: setup in the functional mode
at the slow corner misses by 15.1 ps on the paths from the vout_ready ports
to the decoders' egress registers, and the pending list holds it.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   -15.1      -1,784.0    23.7      0.0         765       13.3
func/fast   +156.3     0.0         4.4       0.0         779       13.4
shift/slow  +154.8     0.0         23.7      0.0         693       13.3
shift/fast  +399.2     0.0         4.4       0.0         704       13.4
==========  =========  ==========  ========  ==========  ========  ========

Insertion and skew are given in the following table (ps). The divider's
toggle flop is left out in both modes as clk_axi's source.

======  ======  =======  ==================  =====  ==================
Mode    Corner  Clock    Insertion           Skew   Limit
======  ======  =======  ==================  =====  ==================
func    slow    clk      420.3 to 525.7      105.3  646, skew 120
func    fast    clk      284.4 to 365.6      81.2   646, skew 120
func    slow    clk_axi  462.8 to 482.6      19.8   765, skew 120
func    fast    clk_axi  284.1 to 304.0      19.9   765, skew 120
shift   slow    clk      420.3 to 525.7      105.3  646, skew 120
shift   fast    clk      284.4 to 365.6      81.2   646, skew 120
======  ======  =======  ==================  =====  ==================

The top's registers arrive at 420.3 to 481.1 ps at the slow corner, the
decoders' at 483.8 to 500.2 ps and the encoder's at 494.8 to 525.7 ps. The
route stage had moved the partitions' branch two delay cells later, by the
latency that the partitions' timing views give, which is where the clock
skew and both misses come from. The missing paths count from the register
nearest the chip's mean, a decoder register at 524.1 ps, to egress
registers clocked at 453.4 ps. The top's sign-off, which times the
partitions by their views, reads the same ports at +4.0 ps (run S09).

The clk_axi to clk crossing has 98.1 ps of setup and 5.6 ps of hold at the
worse corner, and clk to clk_axi 328.2 ps and 37.7 ps. The partition budget
check (``make port-budgets``) judges 157 port groups and placements, and
finds five of the encoder's minimums exceeded, on cfg_height, cfg_width and
cfg_store_ready (up to -53.2 ps against -30 ps), rst_n (-26.2 ps against
-25 ps) and scan_in (-10.1 ps against 0 ps), which the pending list holds.
The shift mode's hold misses of run P38.9 are gone.

5.6 Routed layouts of run P37.6
-------------------------------

The first run in OpenSTA, on the routed layouts of run P37.6 (the
partitions of release R1 and the top of P37.6, commit dd6d1bf), gave the
following slack (ps), time and peak memory for each session, with one
thread per session. The verdict is FLAT PASS.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   +8.7       0.0         14.4      0.0         682       13.0
func/fast   +179.0     0.0         5.7       0.0         686       13.0
shift/slow  +71.9      0.0         14.4      0.0         673       13.0
shift/fast  +366.4     0.0         5.7       0.0         671       13.0
==========  =========  ==========  ========  ==========  ========  ========

Insertion and skew are given in the following table (ps). The divider's
toggle flop is left out in both modes as clk_axi's source.

======  ======  =======  ==================  =====  ==================
Mode    Corner  Clock    Insertion           Skew   Limit
======  ======  =======  ==================  =====  ==================
func    slow    clk      412.5 to 464.5      52.0   646, skew 120
func    fast    clk      272.6 to 326.4      53.7   646, skew 120
func    slow    clk_axi  474.1 to 494.3      20.3   765, skew 120
func    fast    clk_axi  298.2 to 309.9      11.7   765, skew 120
shift   slow    clk      412.5 to 496.0      83.5   646, skew 120
shift   fast    clk      272.6 to 330.1      57.4   646, skew 120
======  ======  =======  ==================  =====  ==================

The clk_axi to clk crossing has 87.9 ps of setup and 8.4 ps of hold at the
worse corner, and clk to clk_axi 300.4 ps and 35.2 ps. The arrivals at the
partition pins lie up to 26.7 ps below the minimum budgets of the
Frame-Store Splicer Specification, section 10.1 (run P37, section 7).

5.7 Routed layouts of commit ab0bbb0
------------------------------------

The run on the routed layouts of commit ab0bbb0 (runs P35.3, P36.7 and the
encoder of P36.7) gave the following slack (ps), time and peak memory for
each session, with one thread per session.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   -12.5      -65.2       14.4      0.0         140       3.6
func/fast   155.7      0.0         4.9       0.0         135       3.6
shift/slow  43.6       0.0         14.4      0.0         80        3.5
shift/fast  373.8      0.0         0.3       0.0         87        3.5
==========  =========  ==========  ========  ==========  ========  ========

The shift-mode hold misses are gone, since the top's shift stage repairs
them.  The worst setup paths lie inside the encoder's DCT row stage
(-12.5 ps), which the encoder's own final stage reads at +0.7 ps on the same
extraction, and on the divider's phase copy to ``axi_phase`` (-10.6 ps).
Insertion and skew in the functional mode are given in the following table
(ps).

======  =======  ==================  =====  ==================
Corner  Clock    Insertion           Skew   Limit
======  =======  ==================  =====  ==================
slow    clk      577.1 to 650.5      73.4   646, skew 120
fast    clk      383.4 to 441.3      57.9   646, skew 120
slow    clk_axi  559.2 to 577.4      18.2   765, skew 120
fast    clk_axi  345.3 to 357.9      12.6   765, skew 120
======  =======  ==================  =====  ==================

The top's tree lies about 130 ps later than on the layouts of commit
ac6332f, and one register of the band store exceeds the insertion limit of
clk by 4.5 ps.  The encoder's tree of run P36.7 came out of its tree stage
with 140 to 266 ps of latency, and the top's branches are balanced to the
partitions' views.  The arrivals at the partition pins
(``scripts/port_budgets.py``) moved with the tree: the earliest lie up to
19 ps below the minimum budgets of the Frame-Store Splicer Specification,
section 10.1 (decoder 3's return data at -37.4 ps against -18 ps, and
vout_ready at -56 ps against -30 ps), while the latest stay inside the
maximums at all four decoder placements (at most 436.6 ps for return data
against 480 ps).  Flat hold still meets, at +4.9 ps.

5.8 Routed layouts of commit ac6332f
------------------------------------

The run on the routed layouts of commit ac6332f (runs P27, P28 and P34),
with the divider's toggle flop taken as a source, gave the following slack
(ps), time and peak memory for each session, with one thread per session.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   -32.8      -1,292.0    16.1      0.0         65        3.6
func/fast   162.4      0.0         1.4       0.0         63        3.6
shift/slow  103.2      0.0         16.1      0.0         53        3.5
shift/fast  389.6      0.0         -2.2      -2.2        49        3.5
==========  =========  ==========  ========  ==========  ========  ========

The worst setup paths lie inside the encoder's DCT row and column stages
(-32.8 and -31.7 ps), which the encoder's own layout reads at +3.5 ps.  The
paths between the clocks met, at +291.3 and +201.4 ps of setup and +57.5
and +90.1 ps of hold at the slow corner, and +2.2 and +37.5 ps of hold at
the fast corner (``clk_axi`` to ``clk`` first).  In shift mode one register
port input misses hold by 2.2 ps at the fast corner; the shift-mode
misses of the earlier layouts, up to -58.5 ps at 1,121 ends and more, came
from clk_axi's early clock through the select's A1 pin, whose leg is now
delayed to match the toggle flop's.  Insertion and skew in the functional
mode are given in the following table (ps).

======  =======  ==================  =====  ==================
Corner  Clock    Insertion           Skew   Limit
======  =======  ==================  =====  ==================
slow    clk      435.2 to 507.8      72.5   646, skew 120
fast    clk      293.6 to 348.0      54.4   646, skew 120
slow    clk_axi  500.7 to 519.2      18.6   765, skew 120
fast    clk_axi  319.9 to 333.5      13.6   765, skew 120
======  =======  ==================  =====  ==================

``make clock-tree`` passes on these layouts.  The largest clock-pin slew
was 93.0 ps at the slow corner and 81.7 ps at the fast corner, and no
constraint file limits it.

5.9 Routed layouts of commit c149e49
------------------------------------

The run on the routed layouts of commit c149e49 (runs P27, P28 and P32),
with the divider's toggle flop taken as a source, gave the following slack
(ps), time and peak memory for each session, with one thread per session.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   -50.3      -6,993.7    9.8       0.0         66        3.6
func/fast   124.8      0.0         2.1       0.0         59        3.6
shift/slow  151.2      0.0         -34.6     -176.8      54        3.5
shift/fast  414.0      0.0         -58.5     -18,757.1   50        3.5
==========  =========  ==========  ========  ==========  ========  ========

The worst setup path runs from the divider clear's second flop, on the
top's tree, to the divider's phase copy, whose clock comes some 350 ps
earlier. Next come band store return data into the crossbar (-47.9 ps) and
the paths from ``vout0_ready`` through the top into decoder 0's egress
(-44.7 ps), whose budget is not split between the two levels. In shift mode
the register port's outputs miss hold through the test bypass. The paths
between the clocks met, at +215.7 and +309.3 ps of setup and +128.1 and
+9.8 ps of hold at the slow corner (``clk_axi`` to ``clk`` first), and +7.0
and +20.0 ps of hold at the fast corner.  Insertion and skew in the
functional mode are given in the following table (ps).

======  =======  ==================  =====  ==================
Corner  Clock    Insertion           Skew   Limit
======  =======  ==================  =====  ==================
slow    clk      442.8 to 504.4      61.6   646, skew 120
fast    clk      300.0 to 348.1      48.1   646, skew 120
slow    clk_axi  456.1 to 469.9      13.8   765, skew 120
fast    clk_axi  282.8 to 294.5      11.7   765, skew 120
======  =======  ==================  =====  ==================

``make clock-tree`` passes on these layouts.

5.10 Routed layouts of commit 764d428
-------------------------------------

The run on the routed layouts of commit 764d428 (runs P27, P28 and P31),
before the divider clear came from clocked stages and before the top's
ports were buffered, gave the following figures.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   -53.6      -6,051.1    5.8       0.0         57        3.6
func/fast   122.1      0.0         -59.0     -59.0       55        3.6
shift/slow  -46.8      -46.8       -36.7     -364.6      49        3.5
shift/fast  302.7      0.0         -59.0     -17,711.8   46        3.5
==========  =========  ==========  ========  ==========  ========  ========

The worst setup paths run from ``vout0_ready`` through the top into
decoder 0's egress, whose budget is not split between the two levels. The
worst hold path runs from the divider's toggle flop to its phase copy. In
shift mode the register port's outputs miss hold through the test bypass.
The paths between the clocks met, at +207.6 and +323.4 ps of setup and
+76.6 and +5.8 ps of hold at the slow corner (``clk_axi`` to ``clk`` first),
and +2.3 and +4.9 ps of hold at the fast corner.  Insertion and skew in the
functional mode are given in the following table (ps).

======  =======  ==================  =====  ==================
Corner  Clock    Insertion           Skew   Limit
======  =======  ==================  =====  ==================
slow    clk      463.5 to 539.2      75.7   646, skew 120
fast    clk      307.9 to 363.3      55.4   646, skew 120
slow    clk_axi  487.7 to 498.7      11.0   765, skew 120
======  =======  ==================  =====  ==================

``make clock-tree`` passes on these layouts.

5.11 First routed layouts
-------------------------

The first run on routed layouts read the final netlists and extracted
parasitics that the flow had written from a working tree at ``68b7a4d``
with layout settings not yet committed, so it cannot be repeated from that
commit alone. The following table gives its slack (ps) and the time and
peak memory of each session, with one thread per session.

==========  =========  ==========  ========  ==========  ========  ========
Session     Setup WNS  Setup TNS   Hold WNS  Hold TNS    Time (s)  Peak GB
==========  =========  ==========  ========  ==========  ========  ========
func/slow   -32.8      -1,599.8    -54.5     -54.5       73        3.7
func/fast   144.9      0.0         -97.3     -163.1      76        3.7
shift/slow  -24.2      -24.2       -54.5     -339.8      65        3.6
shift/fast  327.1      0.0         -97.3     -1,468.9    62        3.6
==========  =========  ==========  ========  ==========  ========  ========

The worst setup paths lie inside the encoder's DCT. The worst hold path at
every corner and mode runs from the divider's ``divided`` flop to its
``phase`` flop. At the fast corner the ``vout0_ready`` and ``vout1_ready``
inputs miss hold at the decoders' egress by 17 ps, and in shift mode the
register block misses hold into its ``cfg`` registers by up to 39 ps.

The worst slack (ps) of the paths between the two clocks in the functional
mode is given in the following table.

======  ===============  ==============  ===============  ==============
Corner  clk_axi to clk   clk_axi to clk  clk to clk_axi   clk to clk_axi
        setup            hold            setup            hold
======  ===============  ==============  ===============  ==============
slow    65.1             60.4            303.9            10.7
fast    412.5            2.2             491.5            8.1
======  ===============  ==============  ===============  ==============

The clock figures (ps) of the functional mode are given in the following
table. The largest clock-pin slew was 91.4 ps at the slow corner and
83.7 ps at the fast corner, and no constraint file limits it.

======  =======  =====  =================  ===============  ===============  =====
Corner  Clock    Sinks  Insertion min/max  Encoder sinks    Decoder sinks    Skew
======  =======  =====  =================  ===============  ===============  =====
slow    clk      91359  148.9 / 481.0      410.0 / 441.5    451.7 / 471.1    332.1
slow    clk_axi  1090   460.8 / 481.2      none             none             20.3
fast    clk      91359  105.1 / 330.1      278.1 / 300.9    307.1 / 323.6    225.0
fast    clk_axi  1090   291.4 / 309.4      none             none             18.0
======  =======  =====  =================  ===============  ===============  =====

Both limits on insertion delay are met. The skew of ``clk`` is over its
limit only because of the ``divided`` flop, which is clocked at 148.9 ps
(105.1 ps fast). Without it the ``clk`` sinks span 410.0 to 481.0 ps
(71.0 ps of skew) at the slow corner and 278.1 to 330.1 ps (52.0 ps) at the
fast corner. The same early clock causes the hold miss into ``phase``. The
misses stand in ``signoff/pending`` under the keys of section 3.4.

5.12 Placed stand-ins
---------------------

The method was first run on stand-ins of the placed layouts, without clock
trees. One port then drives more than 90,000 clock pins through a single
net, so insertion delays of over 1.7 us were reported and every check
failed. Those sessions took 21 to 25 s and 2.0 GB each. In that run the
encoder's placed netlist named a tie net ``scan_out[0]`` that was not the
net of port ``scan_out[0]``, which left the tie net without parasitics and
failed the annotation check. The routed encoder netlist no longer shows it.

With the routed layouts, the bad case of ``flat-bad`` fails on setup
(-859.5 ps) and on the 5 ps clock-path slew limit (99,270 clock pins over,
worst 91.4 ps), as it must.
