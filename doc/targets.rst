=================================
SLVT and IR-Drop Targets
=================================

1 Targets
=========

Two floorplan targets of the specification are not judged by sign-off. At
most 35% of the cells may be SLVT, and the static drop of 3% per rail is
shared out between the levels, because the drop of a partition's own grid
adds to the drop of the top's grid that feeds it. The script
``scripts/check_targets.py`` measures both, and ``make targets-LEVEL`` runs
it together with the floorplan check of the Floorplan and Placement notes
on the same layout. The targets are given in the following table.

=====================  ===============================  =====================================
Target                 Limit                            Measured on
=====================  ===============================  =====================================
SLVT share, per level  35% of the standard cells        the level's DEF
SLVT share, chip       35% of the standard cells        top, encoder and 4 x decoder together
IR drop, top           2.0% per rail                    the top's sign-off report
IR drop, partition     1.0% per rail                    each partition's sign-off report
IR drop, total         3.0% per rail                    top plus the worst partition
=====================  ===============================  =====================================

The level shares are the ``ir_drop_pct`` limits of the locked limit files,
and the script reads them from there. Each result is printed under a key of
the form ``targets/LEVEL/ITEM`` (``targets/chip/ITEM`` for the chip), which
may stand in ``signoff/pending`` with its reason, as the floorplan keys do.

2 SLVT Share
============

Every component of the DEF whose LEF class is ``CORE`` is a standard cell,
and its threshold voltage is read from the suffix of its master name
(``_ASAP7_75t_R``, ``_L``, ``_SL`` or ``_SRAM``). A cell with a signal pin
counts as a logic cell. Taps, fillers and decaps (LEF class ``WELLTAP``,
``SPACER`` or ``ENDCAP``, or no signal pin) are physical-only. Tie cells
count as logic cells. Macros and partition instances are not cells.

The share is given both over the logic cells and over all standard cells,
and the verdict is taken on the larger of the two. The kit's taps and
fillers are RVT, so the share over the logic cells is normally the stricter.
The chip share counts the top's own cells and the cells of each partition
once for every copy of it that the top's DEF places (one encoder and four
decoders). A master with no LEF or no threshold suffix fails the check.

3 IR-Drop Shares
================

Each partition is fed through its M6 straps from the top's grid, so a cell
in a partition sees the drop of the top's grid at those straps plus the
drop of its own grid. The script reads the drop of every rail from the
``drop/RAIL`` items of the ``ir`` check in each level's ``report.json``,
holds each to its level's share and adds the top's drop to the worst
partition's drop, rail by rail. The top's figure is its worst node
anywhere, not only under a partition, so the sum is an upper bound. The
largest rail must equal the report's ``ir_drop_pct`` figure.

A missing report, a report of another level, a report without the ``ir``
check (as written by a run with ``--only`` or ``--early``) or a rail
without a figure fails. Note that sign-off itself already holds each level
to its own limit, so the sum is the part that only this check judges.

4 Use
=====

The make targets are given in the following table. Results are also
written to ``build/targets/``.

======================  ==============================================================
Target                  Result
======================  ==============================================================
``targets-LEVEL``       SLVT share and floorplan check of the level's layout, and the
                        IR-drop shares with ``TARGETS_IR=yes``
``targets``             the three levels (with ``-k`` to go on after a failing level)
``targets-bad``         the checks on the bad inputs, passing only if they fail there
======================  ==============================================================

The variables are given in the following table.

========================  ======================================  ===================================
Variable                  Default                                 Use
========================  ======================================  ===================================
``TARGETS_STAGE``         ``final``                               layout ``build/LEVEL/STAGE.def``
``TARGETS_IR``            ``no``                                  ``yes`` adds the IR-drop shares
``TARGETS_REPORT_LEVEL``  ``build/signoff/LEVEL/report.json``     report of a whole sign-off run
========================  ======================================  ===================================

The top's run also counts the whole chip, so it reads the partitions'
layouts at the same stage, and with ``TARGETS_IR=yes`` it reads all three
reports and forms the sums.

5 Bad Inputs
============

The inputs in ``tests/cases/targets_bad/`` are written to fail, and
``make targets-bad`` checks that each case fails on the items given in the
following table.

========  ==============================  =============================================
Case      Inputs                          Expected failures
========  ==============================  =============================================
SLVT      ``top.def``, ``encoder.def``,   ``targets/decoder/slvt`` (40% of the logic
          ``decoder.def``                 cells, 25% with taps and fillers) and
                                          ``targets/chip/slvt`` (35.7%)
shares    ``report_splicer.json``,        ``targets/splicer/ir/VSS`` (2.4%),
          ``report_encoder.json``,        ``targets/decoder/ir/VDD`` (1.3%) and
          ``report_decoder.json``         ``targets/chip/ir/VSS`` (2.4% + 0.9%)
missing   ``report_encoder_open.json``    ``targets/encoder/ir/VSS`` (no figure) and
          and no decoder report           ``targets/decoder/ir/report``
========  ==============================  =============================================

6 Results
=========

The checks were run with ``TARGETS_STAGE=place`` on the placed layouts of
the three levels, whose cell counts are those of runs P22 to P24 in the
Floorplan and Placement notes. The SLVT shares are given in the following
table.

=======  ===========  ===========  ===================  =======
Level    Logic cells  SLVT logic   SLVT with taps       Verdict
=======  ===========  ===========  ===================  =======
encoder  86,867       6.6%         6.2%                 pass
decoder  62,315       11.0%        10.6%                pass
splicer  104,703      3.1%         2.3%                 pass
chip     440,830      8.2%         7.4%                 pass
=======  ===========  ===========  ===================  =======

The floorplan check passed on the same layouts at every level.

On the routed layouts at the default (final) stage, with the top of run
P34 and the partitions of runs P27 and P28, ``make targets-splicer`` gave the
following shares.

=======  ===========  ===========  ===================  =======
Level    Logic cells  SLVT logic   SLVT with taps       Verdict
=======  ===========  ===========  ===================  =======
encoder  90,185       8.6%         6.4%                 pass
decoder  64,865       13.2%        10.4%                pass
splicer  120,268      6.4%         2.8%                 pass
chip     469,913      10.6%        4.3%                 pass
=======  ===========  ===========  ===================  =======

The IR-drop shares are judged only with ``TARGETS_IR=yes``, from the
sign-off reports; ``make signoff`` sets it. The partitions' sign-off runs S01
and S02 read 0.55% (encoder) and 0.71% (decoder) against their 1% share.
