=======================================
S08: whole sign-off of run P38.9
=======================================

1 Run
=====

The three levels' whole sign-off runs were made in one build folder that
held the layouts of run P38.9 as the flow builds them, each from a separate
checkout of the commit named in the following table, so that no file
changed under it. Every run was made with ``--record``, so that its figures
went to ``runs/signoff.csv``. No other large run shared the machine with the
top's.

=========  ========  =========  ==========  =======================
Level      Commit    Cores      Minutes     Peak of one process
=========  ========  =========  ==========  =======================
decoder    f51dcad   8          15.2        9.1 GB
encoder    5bae04b   8          20.3        10.0 GB
top        5bae04b   8          154.9       39.7 GB
=========  ========  =========  ==========  =======================

The decoder's checkout held the encoder's constraints of a later trial
state, which its run does not read. The commits between f51dcad and 5bae04b
change the encoder's constraints and settings, the hold padding script and
documents. The decoder's stages from the tree on were built again with the
new hold padding script for the top of P38.8 and gave the same DEF, netlist
and parasitics, byte for byte.

2 Verdicts
==========

The last lines of the three runs were the following::

  SIGNOFF PASS decoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS encoder: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL splicer (not signed off): 26 passed; failed: slack, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a checkout outside the project's own
folder. ``signoff lock`` in the project's folder passes.

The decoder's whole run wrote its figures into a checkout that was reset
before they were copied, so they were written again by sign-off's bench,
size, placement, routing, power, slack, constrained and exceptions checks
on the same layout with ``--record`` (SIGNOFF PARTIAL, 8 passed).

Excerpts of the partitions' reports are given in the following table.

========================  ==========================  ==========================
Item                      Encoder                     Decoder
========================  ==========================  ==========================
setup at SS               +2.2 ps, vin1_data[64] to   +1.2 ps
                          its pin register
hold at FF                +2.3 ps, vin0_data[66] to   +0.2 ps
                          its pin register
static drop VDD / VSS     0.35% / 0.35%               0.67% / 0.65%
power on the workload     85.2 mW                     42.9 mW
mutants, own bench        93.3%                       86.7% (26 of 30)
coverage, own bench       99.2% lines, 99.2%          99.8% lines, 98.5%
                          branches                    branches
========================  ==========================  ==========================

An earlier encoder run on the layout of P38.8, with the video inputs'
minimum at -30 ps, ended in SIGNOFF FAIL on one item, hold at FF of
-0.1 ps from vin0_data[66] to its pin register, where the router's final
stage had read +1.1 ps. Run P38.9 moved that minimum to -28 ps. An earlier
decoder run on P38.2 failed its drop limit (1.04%), which P38.3 mended (run
P38, section 2.4).

3 Top
=====

The top's two failing items were the following::

  slack  fail hold/shift/FF: -0.006716 ns (at least 0), u_reg_block.cfg_win_x1[64]$_DFF_P_/QN
         to u_reg_block.win_x1[36]$_DFFE_PP_/SI; 10 of 50208 endpoints miss, by 0.03417 ns in all
  goals  fail die_area_um2: 4.0923e+05 (at most 4.0875e+05)

The shift-mode misses lie on scan paths inside the register block. The
launching register is clocked from the top's register branch (280.6 ps at
FF), and the capturing one through the clk_axi divider's bypass, which the
shift mode uses for the register block. The shift stage pads these paths to
15 ps at the router's reading, which sign-off reads 6.7 ps short at the
worst end.

The die is 807.36 x 506.88 um, one 0.96 um grid step wider than the outline
of the RTL freeze. The decoder's abstract of P38.9 spans its full width of
159.894 um, where the abstract of P37.6 spanned 159.84 um, and the top's
floorplan rounds the die width up to its grid.

Both items stay in the pending list with their causes. Each needs a new
top layout and a whole run of the top, which did not fit in the session.
Every other item of the top passed, among them the following.

========================  =============================================
Item                      Top
========================  =============================================
setup at SS               +13.2 ps (functional mode)
hold at FF                +4.3 ps in the functional mode
static drop VDD / VSS     1.27% / 1.25% against the top's 2%
electrical                no pin over its limit, worst slew 0.270 ns
                          against 0.32 ns
power on the workload     567.9 mW, partitions included
mutants, own bench        96.7%
coverage, own bench       99.7% lines, 98.7% branches
========================  =============================================

The top's figures of this run, failing hold among them, went to
``runs/signoff.csv`` with ``--record``, so that later runs of this layout
are compared with them.

4 Own checks
============

The project's own checks on the layouts of P38.9 gave the following
results.

=========================  ===================================================  ======
Check                      Result                                               Verdict
=========================  ===================================================  ======
layout-check, 3 levels     setup and hold met at every final stage, 0 wiring,   pass
                           antenna and route faults, GDS written
targets                    SLVT 9.9% over the chip; chip drop 1.94% VDD and     pass
                           1.90% VSS
scan-shift-all             54 of 54 chains                                      pass
reset-x-all                no unknown value after reset                         pass
equiv, 3 levels            EQUIVALENT at every level                            pass
coverage                   passes at every level                                pass
flat timing, functional    setup +7.8 ps at slow, hold +7.4 ps at fast          pass
flat timing, shift        setup +75.7 ps at slow, hold -5.7 ps at fast on the   open
                           register block's scan paths
port-budgets               156 of 157 port groups and placements inside; the    open
                           encoder's video inputs at -28.2 ps against -28 ps
=========================  ===================================================  ======

The scan-shift, reset and equivalence checks ran on the layouts of P38.8
and again on those of P38.9, with the same results. Coverage reads the RTL
and benches only, which P38.9 did not change.
