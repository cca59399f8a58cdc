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
partitions included. Clock gates belong to the tree and are not sinks. The arrival of the rising edge at a sink is counted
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

The following table gives the figures of the last run, on the placed
stand-ins of the layouts placed at ``ebcdf81``, without clock trees. The
routed run has not been made yet.

==========  =============  =============  =============  ===========  ========  ========
Session     Setup WNS      Hold WNS       clk insertion  clk skew     Time (s)  Peak GB
==========  =============  =============  =============  ===========  ========  ========
func/slow   -13,322.7 ns   -20,457.4 ns   1,740.4 ns     1,711.2 ns   23        2.0
func/fast   -16,297.0 ns   -22,435.3 ns   1,940.5 ns     1,912.0 ns   25        2.0
shift/slow  -13,950.7 ns   -20,457.4 ns   1,761.0 ns     1,731.8 ns   21        1.9
shift/fast  -18,818.9 ns   -22,435.3 ns   1,940.5 ns     1,912.0 ns   22        1.9
==========  =============  =============  =============  ===========  ========  ========

Without a tree, one port drives more than 90,000 clock pins through a
single routed net, so these figures only show that the method runs. The
encoder's stand-in also names a net ``scan_out[0]`` that is not the net of
port ``scan_out[0]`` in its netlist, which leaves one tie net without
parasitics and fails the annotation check.
