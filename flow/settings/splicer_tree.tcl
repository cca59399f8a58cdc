# ============================================================================
# splicer_tree.tcl : tree, routing and finish settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_max_skew         60
set cts_max_slew         60
set cts_cluster_size     30
set cts_cluster_diameter 40

# The tree is built of SLVT buffers.  Its latency sets what the 5% derates
# take from the port budgets, and these cut it by a sixth.
set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                          BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_options          {}

# The partitions' clock pins and the clk_axi divider hang on branches of
# their own, which start at root buffers beside the clock port and are
# delayed against the top's branch.  The divider's output gets its own tree.
set cts_root_cell        BUFx12f_ASAP7_75t_SL

# The halo of the macro on a pair channel's west side cuts the M5 straps
# beside it, so the rails in the 12 um channel are fed through fewer via
# stacks than in open rows (in bank 0, pair 2, the VSS strap at x 430.14 um
# has none and the VDD strap at 430.33 um 23 of 156).  A BUFx24 of the tree
# placed there dropped 2.21% of VDD at sign-off (run S13) against the top's
# 2%, where no other 25 um bin read over 1.18%.  The tree is built with the
# pair channels, and every other channel between macros, blocked.
set cts_channel_gap      13.0

# The rows at a channel's ends, within the macros' 2 um halo, are fed no
# better than the channel's own.  With the channels alone blocked, the tree
# moved its cells to those ends, and the drop rose to 2.99% on VDD and 3.99%
# on VSS (run S16).  The blockages reach 1 um past the halo.
set cts_channel_mouth    3.0
set cts_delay_cell       BUFx4_ASAP7_75t_SL

# The encoder's own tree is about 35 ps deeper than the decoder's. Flat
# timing of run P41.4 read its registers 21 ps after the decoders' and 47 ps
# after the top's, past its input minimums, once the route stage had delayed
# the partitions' branch for the decoders' vout_ready paths.
set cts_own_branches     {encoder}

# With the tree kept out of the channels (run P44.3), flat timing read the
# encoder's registers 30 ps after the decoders', and the minimums of its
# cfg_*, rst_n and scan_in inputs 6 to 18 ps outside their budgets, while
# its latest inputs lay 28 ps or more inside their maximums.  With one
# delay cell fewer than the partitions' branch three minimums were still
# outside (P44.4), and with two every port group is inside (P44.5).
set cts_own_branch_shift {encoder -2}
set cts_balance_passes   4
set cts_clock_gates      {u_clock_reset.u_divider.u_bypass}
set cts_divider_pins     {u_clock_reset.u_divider.divided$_DFF_P_/CLK u_clock_reset.u_divider.u_bypass/A1}

# In shift mode the select passes clk from its A1 pin, without the toggle
# flop's clock-to-output delay, so clk_axi's registers were clocked that
# much earlier than in the functional mode, and 1,121 shift paths into the
# top's registers missed hold at sign-off.  The A1 leg is delayed to match
# the toggle flop's leg, pin B1.
set cts_bypass_pins      {u_clock_reset.u_divider.u_bypass/A1 u_clock_reset.u_divider.u_bypass/B1}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set hold_margin          2

# The final stage's functional repair, which comes after the shift stage,
# moved the shift paths from the top's branch into clk_axi's registers by up
# to 11.7 ps at the fast corner (run P37.4), so the shift stage aims higher.
# Scan paths have 5 ns of setup in the shift mode.
set shift_hold_margin    15

# The router reads setup up to 2 ps worse than sign-off, so the aim covers
# that with room for what fillers and the last routing add.
set setup_margin         8

# Padding of port and memory input paths, one buffer a path and round, while
# the path keeps this much setup slack
set hold_pad_cell        BUFx2_ASAP7_75t_R

# Hold buffers that repair chose and that are swapped for the pad cell where
# a path is short of setup (hold_pad.tcl)
set hold_trade_masters   {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Port paths into a partition are padded to its input budgets with this
# margin, since the estimate of its mean read up to 9 ps later than flat
# timing (run P42.5), while they keep this much setup slack. Flat timing
# reads the vout_ready paths about 30 ps below the top's own timing, which
# counts the decoders by their views (partition_pad.tcl).
set partition_pad_margin 10
set partition_pad_setup_keep 60

# The router reads hold at the SRAM pins, at the ends of the longest clock
# branches, up to 4.1 ps better than sign-off (run P36), so their padding
# aims at that and 2 ps more.  Elsewhere the 6 ps aim cost the video ports
# their setup.
set hold_pad_macro_margin 6
set hold_pad_setup_keep  28
set hold_pad_rounds      4

# The phase copy of the divider's toggle flop is on the top's branch, some
# 350 ps after the toggle flop that feeds it.  The hold delay goes on the
# toggle flop's own output, ahead of the logic that forms the next phase,
# and not on the phase copy's data pin, where it also delayed the divider
# clear from the top's branch and cost that path its setup slack.  The
# load that leads, through an inverter, to the clock select is left out,
# since delay there would move clk_axi.
set hold_pad_drivers     {u_clock_reset.u_divider.divided$_DFF_P_/QN}
set hold_pad_skip_pins   {u_clock_reset.u_divider.u_bypass/B1}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set filler_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
