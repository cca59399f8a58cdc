.. ============================================================================
.. equivalence.rst : equivalence of layout netlists to the RTL
.. ============================================================================

======================================
Frame-Store Splicer Equivalence
======================================

1. Method
=========

The last netlist of each level's layout flow is proved equal to that level's
RTL. The reference is a flat word-level model of the RTL, written from the
same file list as synthesis. At the top the encoder and the decoder are
black boxes, as they are in the top's synthesis. The SRAM macros are library
cells in both designs. Boxes and macros are therefore compared at their
pins, and each partition is proved at its own level.

The proof is made in the functional mode, with ``scan_en`` and ``test_mode``
held at 0. The RTL ties ``scan_out`` to 0 and the flow stitches the chains to
it at placement, so ``scan_out`` is removed from the reference and from a
copy of the netlist, where it becomes an internal net. Tap and filler cells
have no pins and no function, and they are dropped from the copy. The scan
shift itself is covered by the shift simulation through every chain.

Registers are not paired one to one. Synthesis keeps every register under
its RTL name, but it drops the few that no output depends on, such as bit 0
of the decoder's ``u_fetch.top_bit_q``, which only decides the lowest bit of
a sum that is then shifted out. A pairing by name has no partner for such a
register and stops there. Every power-up state of the netlist must instead
behave as some power-up state of the RTL. The stages that synthesis writes
beside its netlist (``build/<level>/stages``) guide the search for the
relation between the registers of the two designs. Nothing in them is taken
on trust, so stages from another synthesis run cannot make a false pass, but
the search then ends without an answer and the target fails. The stages must
therefore come from the synthesis that the layout started from.

Where the RTL leaves a value unknown, the netlist may hold any value there.
This is the freedom that synthesis itself takes, and a four-state
simulation of the RTL shows such a value as x. The unknown values come from reads past the end of an
array and from selections whose default the reference writes as unknown.
The reads past the end are those of the three-entry slot queues of
``decoder_feed`` with a two-bit head pointer, and of the seven-entry request
FIFO of ``xbar_request`` with a three-bit pointer. Each run lists the places
that the reference reports in its ``x_places.txt``. When every unknown value
had to match each value it can take, the proofs of the decoder and the top
ended without an answer (section 4.2).

The top's ``clk_axi`` is made inside the block from ``clk``, so ``clk`` is
the only clock input at every level. Because the top has two clocks, its
check of glitches and crossings on clocks and resets is turned off, and
those are covered by the clock-domain crossing check of sign-off. The
partitions are proved with that check on.

2. Targets
==========

The targets are listed in the following table. ``EQUIV_STAGE`` selects the
netlist ``build/<level>/<stage>.v`` and is ``final`` by default. Each run
works in ``build/equiv/<run>/``, which must be reached without the symbolic
link of ``build``. It writes its job, report, log, the list of unknown values
and a one-line ``result.tsv`` there. That line gives the run, the netlist,
the first 12 digits of the netlist's SHA-256, the exit status, the wall time
and the verdict.

=====================  ==========================================================
Target                 Check
=====================  ==========================================================
``equiv-encoder``      encoder netlist against the encoder RTL
``equiv-decoder``      decoder netlist against the decoder RTL
``equiv-splicer``      top netlist against the top RTL, partitions as boxes
``equiv``              all three levels
``equiv-bad``          bad input of section 3, which must be found not equivalent
=====================  ==========================================================

A target passes only when the proof ends with exit status 0 and the verdict
"equivalent". The exit statuses are given in the following table. Every
status other than 0 fails the target, so an undecided proof, a time-out or
a missing netlist is never a pass.

======  ==================================================================
Status  Meaning
======  ==================================================================
0       equivalent
1       not equivalent, with the differing points in the log
2       no answer within the wall budget (900 s by default)
3 to 5  netlist, job or reference refused, or the check could not run
10      inputs not prepared (no netlist, no synthesis stages, no reference)
======  ==================================================================

Each proof runs on 2 threads. The wall budget can be set with
``EQUIV_BUDGET`` (seconds).

3. Bad Input
============

``make equiv-bad`` copies a level's netlist and exchanges the inputs A1 and
B of the first AO21 gate that drives a register, as
``tests/cases/equiv_bad/README.rst`` describes. The level is the encoder by
default and is chosen with ``EQUIV_BAD_LEVEL``. The target passes only when
the proof reports the copy as not equivalent (status 1).

4. Results
==========

4.1 Final Netlists
------------------

The routed netlists (``EQUIV_STAGE=final``) of every level were checked with
the method of section 1. The RTL is that of the freeze, commit 2bb266c. The
netlists were those in ``build/`` at the time, each named by its SHA-256,
since the layouts are rebuilt as the flow changes. The results are given in
the following table, with the wall time on 2 threads.

=========  ==============  ========  ===================  ======
Level      Netlist         Cells     Result               Time
=========  ==============  ========  ===================  ======
encoder    013f62c148ec    90,881    equivalent (0)       31 s
decoder    517fc090a182    65,868    equivalent (0)       23 s
splicer    dfaad2bf04ed    120,188   equivalent (0)       12 s
=========  ==============  ========  ===================  ======

The targets also proved the layouts made just before these, the encoder's
(dcc0bbf0e3ae) in 32 s and the top's (6e9d86a41c7b) in 13 s. With
``EQUIV_BUDGET=5`` the decoder's target ended without an answer (status 2)
and failed, as it must.

The cell counts are those of the netlist copies, without tap and filler
cells. The splicer count includes the repeaters of the long top wires. The
40 macros and the 5 partition instances are compared at their pins.

4.2 Unknown Values Held to Every Value
--------------------------------------

Before the change of section 1, every unknown value of the RTL had to be
matched for each value it can take. The same decoder netlist was run both
ways, as the following table shows.

==============================  =====================  =======
Unknown values of the RTL       Result                 Time
==============================  =====================  =======
matched for every value         no answer (2)          752 s
free to take any value          equivalent (0)         23 s
==============================  =====================  =======

The run that matched every value found no relation between the registers and
no difference. Its open points were the read request registers
(``u_fetch.rd_req_addr`` and ``u_fetch.rd_req_bank``). Earlier runs of that
kind on the placed netlists also ended without an answer, after 822 s for
the decoder and 765 s for the top.

The synthesis stages are needed as well. On the routed decoder netlist of
an earlier synthesis, with unknown values free but without the stages, the
proof ended without an answer after 759 s, and after 873 s with ``rst_n``
named as the reset and held for 2 cycles.

4.3 Bad Inputs
--------------

The bad input of section 3 was run at every level on the netlists of
section 4.1. The results are given in the following table, with the register
that the edited gate drives and the first output or macro pin where the
proof found a difference.

=========  ====================================  ===================================  ======
Level      Register behind the gate              First difference                     Time
=========  ====================================  ===================================  ======
encoder    ``u_dct.u_row.odd_a[1][2][6]``        ``wd_in[208]`` of the first          198 s
                                                 coefficient macro
decoder    ``u_monitor.latency_value_q[0]``      ``sts_latency[16]``                  80 s
splicer    ``u_reg_block.s_axi_rdata[1]``        ``s_axi_rdata[1]``                   69 s
=========  ====================================  ===================================  ======

Every run ended as not equivalent (status 1).

Because unknown values of the RTL are now free, one more copy of the decoder
netlist was edited by hand, in the logic where the run of section 4.2 had
its open points. Inputs A2 and B1 of the OAI22 gate that drives
``u_fetch.rd_req_addr[0]`` were exchanged. The proof found the copy not
equivalent at ``rd_req_addr[0]`` after 155 s.

5. Open Items
=============

The following are not checked by equivalence:

* the shift mode and the scan chains
* the ``scan_out`` ports, including the partitions' chain ends at the top
* glitches and clock and reset crossings at the top
* the behaviour of the netlist in states where the RTL gives an unknown value
