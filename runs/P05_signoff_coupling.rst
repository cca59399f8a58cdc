===========================================
P05: repair without buffering for crosstalk
===========================================

1 Run
=====

With the placer buffers gone (P03), the top still added 46,259 buffers in
repair, and a link path of 500 um took 540 ps of buffer delay.  Its chain was
nine BUFx3 cells at 50 to 65 ps each, with slews of 26 to 44 ps, far under
any limit::

  load_slew93651/Y (BUFx3_ASAP7_75t_SL)   5.4 fF  26.1  48.7
  load_slew93642/Y (BUFx3_ASAP7_75t_SL)   8.9 fF  36.4  54.5
  load_slew93644/Y (BUFx3_ASAP7_75t_SL)   8.5 fF  35.4  65.6

2 Cause and fix
===============

The repair aims at a sign-off reading that adds crosstalk to long nets and
cuts them into short pieces.  Sign-off here times the extracted layout
without crosstalk, so these buffers serve no check.  The router hook now
sets the aim without coupling.  The same netlists gave the following
figures.

=====  =======  ============  =========  ==========  ========
Run    Level    Coupling      WNS (ps)   TNS (ns)    Buffers
=====  =======  ============  =========  ==========  ========
P04    splicer  in the aim    -925.3     -228.2      46,259
P05    splicer  left out      -751.0     -76.8       5,341
P06    encoder  in the aim    -65.5      -20.1       n/a
P08    encoder  left out      -2.2       -0.004      2,914
=====  =======  ============  =========  ==========  ========

3 Not checked
=============

Whether the routed layout keeps this gain is for the routing stage.  The
encoder's P08 rests on a scan cap of 2,600 (P10).
