==========================================
R1: release 1.0 from one clean run
==========================================

1 Run
=====

Release 1.0 was built by one run of ``make -j 2 signoff`` on a clean clone
of commit c075911 whose ``build/`` was an empty folder, followed by
``make views`` in the same clone and build folder at commit 3e26298. The
commits between the two add the hand-off scripts, documents and pending
rows only. Every one of the 95 content stamps that the flow's stages depend
on was equal to its file at 3e26298, so no stage would be redone there.
``-j 2`` lets the two partitions go through the flow side by side, and every
stage runs at its pinned 4 threads.

``make signoff`` took 233.6 minutes and ``make views`` 3.6 more, as given in
the following table.

==================================================  ===========
Part                                                Minutes
==================================================  ===========
synthesis and layout of every level, to GDS          13.1
whole sign-off of the encoder                        21.8
whole sign-off of the decoder                        14.7
whole sign-off of the top                            176.7
the project's own checks                             7.4
``make views``                                       3.6
==================================================  ===========

The run rebuilt the layouts of run P36.7 exactly. The DEF, netlist, SPEF and
GDS of every level, the partitions' abstracts and timing views, the scan
chain lists, the partition port reports of flat timing and the layout
pictures are identical, byte for byte, to those of run P36.7.

2 Sign-off
==========

The last lines of the three whole runs were the following::

  SIGNOFF PASS encoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL splicer (not signed off): 23 passed; failed: ir, drc, electrical, levels, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's own
folder, which has no locked limits beside it. ``signoff lock`` in the
project's folder passes. The failing items of the top were the following::

  drc         fail pending/*: nothing fails under the pending row splicer:drc: remove the row
              (827 of 4,131 windows, no judged marker)
  levels      fail pending/*: nothing fails under the pending row splicer:levels: remove the row
  record      cell_area_um2 16364 (15701), power_mw 567.25 (311.78),
              setup_slack_ns -0.007164 (-0.055048), hold_slack_ns 0.000728 (-0.035225)
  ir          drop/VDD: 2.1451 % (at most 2), 15 mV at u_decoder0 (714.535, 64.911)
  electrical  slew/func/SS: worst u_decoder1/test_mode 0.4516 ns (at most 0.32),
              load_slew164977/A 0.427 ns
              port_buffers: vout0_ready, vout1_ready, vout2_ready, vout3_ready
  slack       setup/func/SS: -0.007164 ns, vin1_data[77] to u_encoder/vin1_data[77];
              12 of 50211 endpoints miss, by 0.03666 ns in all (open)

drc and levels now pass. The M5 slivers beside the macro halos that run S03
found are gone, and both partitions had passed their own whole runs in the
same build folder. Their rows were taken out of the pending list after the
run.

The recorded figures of the top were still those of run S03, on the layout
of run P32 and without the partitions' power, so the record check failed on
them. They are recorded again from the same build by sign-off's size,
placement, power and slack checks with ``--record`` (section 4).

The top's drop on VDD is new to this run. It is the first whole run of the
top with the partitions' own runs in its build folder, and the top's
analysis then counts each decoder at 42.98 mW and the encoder at 85.52 mW,
where run S03 had counted 311.8 mW for the top alone. The worst point lies
inside decoder 0, which the top feeds through its M7 straps onto the
decoder's M6 pins. With the decoder's own drop the block reaches 2.70% on
VDD and 2.05% on VSS, within the 3% limit per rail, but the top's share of
2% is missed by 0.15 points.

The electrical faults were not seen before, since no whole run of the top
had judged this layout. ``test_mode`` reaches no cell inside the partitions,
and its net to their pins came out of the final repair with 0.452 ns of
slew. The four ``voutN_ready`` ports run straight to the decoders' pins,
because the flow's port buffering skips a partition's pins when it looks for
logic at a port. Both need a change of the layout flow and a new layout.

3 Own checks
============

The project's own checks in ``make signoff`` gave the following results.

=========================  ===================================================  ======
Check                      Result                                               Verdict
=========================  ===================================================  ======
layout-check, 3 levels     encoder +0.71 ps, decoder +3.48 ps, top -6.43 ps     open
                           setup at the final stage; hold, wiring, antennas,
                           route DRC and GDS met
targets                    SLVT 7.8 to 10.2%, floorplan targets met; top VDD    fail
                           drop 2.15% against its 2% share
scan-shift-all             8, 12, 10 and 54 chains on the final netlists        pass
reset-x-all                no unknown value after reset at any level             pass
equiv, 3 levels            EQUIVALENT (exit 0) at every level                   pass
coverage                   encoder 99.6% / 99.7%, decoder 99.8% / 98.4%,        pass
                           top 100% / 99.4% of lines and branches
flat-timing, clock-tree    func/slow setup -12.5 ps, clk insertion 650.5 ps,    open
                           hold met (+0.3 ps worst)
=========================  ===================================================  ======

``make signoff`` ended with ``failed: signoff-splicer targets``. The targets
failure is the top's drop of section 2, and a row for it now stands in the
pending list.

4 Release bars and views
========================

``signoff run --release`` gave the following results on the release build,
each run alone at ``-j 4`` with a folder of its own.

=======  ===================================================================
Level    Result
=======  ===================================================================
decoder  SIGNOFF PASS decoder: 28 passed (22.8 minutes)
encoder  SIGNOFF PASS encoder: 28 passed (31.1 minutes)
top      not run, since a whole run of the top takes about 3 hours and the
         top has open items, which the release bars fail
=======  ===================================================================

The top's figures were recorded again from the release build by
``signoff run --only size,placement,power,slack --record`` (52 minutes),
which wrote 8 figures of run R1 into ``runs/signoff.csv`` in place of those
of run S03 (cell area 16,364 um2, power 567.25 mW, setup -7.2 ps, hold
+0.7 ps). Its slack check read the same figures as the whole run.

``make views`` wrote the hand-off folder in 3.6 minutes, and every check
that it makes passed, as given in the following table.

==============================  ==================================================
Check                           Result
==============================  ==================================================
GDS contents                    1 encoder, 4 decoders, 49 SRAM cells (32, 8 and 9)
                                under ``splicer``; 267 standard cells equal to
                                the kit's
LEF against DEF                 encoder 675 pins, decoder 724 pins, sizes equal
Liberty against netlist         8 models, every port present, every pin but
                                ``test_mode`` with timing groups
manifest                        23 files at commit 3e26298, working tree equal
==============================  ==================================================

5 Not run
=========

No run of the top passed sign-off, and no ECO stage followed this run. The
top's release bars were not applied. The SRAM macros have typical timing
views only and no layout, so every figure that involves them is an
estimate, and their cells in the hand-off GDS are drawn from their
abstracts.
