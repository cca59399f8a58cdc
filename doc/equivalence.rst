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
copy of the netlist, where it becomes an internal net. Tap cells have no pins
and no function, and they are dropped from the copy. The scan shift itself
is covered by the shift simulation through every chain.

Registers are not paired one to one. Every power-up state of the netlist
must behave as some power-up state of the RTL, and an unknown value of the
RTL must be matched for each value it can take. A pairing by name was tried
on the encoder and left 36,443 registers without a partner, because the
reference holds memory words and buses where the netlist holds single flops.
The stages that synthesis writes guide the search. The top's ``clk_axi`` is
made inside the block from ``clk``, so ``clk`` is the only clock input at
every level. Because the top has two clocks, its check of glitches and
crossings on clocks and resets is turned off, and those are covered by the
clock-domain crossing check of sign-off.

2. Targets
==========

The targets are listed in the following table. ``EQUIV_STAGE`` selects the
netlist ``build/<level>/<stage>.v`` and is ``final`` by default. Each run
works in ``build/equiv/<level>/``, which must be reached without the
symbolic link of ``build``, and writes its job, report, log and a one-line
``result.tsv`` there.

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
2       no answer within the wall budget (3,600 s by default)
3 to 5  netlist, job or reference refused, or the check could not run
10      inputs not prepared (no netlist, no synthesis stages, no reference)
======  ==================================================================

Each proof runs on 2 threads. The wall budget can be set with
``EQUIV_BUDGET`` (seconds).

3. Bad Input
============

``make equiv-bad`` copies the encoder's netlist and exchanges the inputs A1
and B of the first AO21 gate that drives a register, as
``tests/cases/equiv_bad/README.rst`` describes. The target passes only when
the proof reports the copy as not equivalent (status 1).

4. Results
==========

The placed netlists (``EQUIV_STAGE=place``) of every level were checked, and
the routed netlist (``final``) of the encoder once it existed. The netlists
were synthesized from the RTL as of commit 93579a4. The partitions' RTL
has not changed since; the top's changed once more at commit 2bb266c (the
divider's phase clear), and the top's run below, which ended undecided, was
not repeated on it. The results are given in the following table, with the wall time
on 2 threads.

================  ========  ===================  =========  ================================
Level             Cells     Result               Time       Note
================  ========  ===================  =========  ================================
encoder           86,798    equivalent           26 s       certificate accepted
encoder, final    90,061    equivalent           33 s       certificate accepted
decoder           62,208    undecided (2)        822 s      no relation between registers
splicer           103,666   undecided (2)        765 s      no relation between registers
bad input         86,798    not equivalent (1)   219 s      difference at macro data pins
================  ========  ===================  =========  ================================

The cell counts are those of the netlists without tap and fill cells, which
have no pins and are dropped from the copy. The splicer count includes the
repeaters of the long top wires. The 40 macros and the 5 partition instances
are compared at their pins.

The decoder run found no difference and no relation between the registers.
Its guide through the synthesis stages ran out of budget with 79,332 points
undecided, the first of them the read request registers
(``u_fetch.rd_req_addr`` and ``u_fetch.rd_req_bank``). The same job with
``rst_n`` named as the reset and held for 2 cycles had no verdict after
1,936 s and was stopped. The same decoder RTL against the synthesized
netlist ``build/decoder/synth.v``, before any layout step, was also
undecided (status 2) after 800 s with the same registers open and no
difference found. The difficulty therefore lies in the step from the RTL to
the gates and not in the layout.

The top's run named ``core_rst_n`` and ``axi_rst_n`` as the resets that
could relate the two designs. The same job with both resets held for 16
cycles, on a later placement of the same RTL, was undecided after 783 s. It
found no difference and ended with the advice to let registers that no reset
sets be chosen after the reset (``unset_registers``), which was not tried.
The top
reference also holds an unknown value, because the request FIFO of
``xbar_request`` can read past the end of its 7 entries for a pointer value
that is not reached from reset.

5. Open Items
=============

The decoder and the top are not proved equivalent. Both are listed in the
pending list as ``equiv-decoder`` and ``equiv-splicer``. The routed decoder
netlist was not checked, and the top had no routed netlist.
The netlists are flat, so a proof module by module would need a second
synthesis that keeps the hierarchy, and its netlist would not be the placed
one. That was not done. The following were not checked by equivalence:

* the shift mode and the scan chains
* the ``scan_out`` ports, including the partitions' chain ends at the top
* glitches and clock and reset crossings at the top
