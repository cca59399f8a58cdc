# ============================================================================
# decoder_tree.tcl : tree, routing and finish settings of the decoder
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_max_skew         40
set cts_max_slew         60
set cts_cluster_size     30
set cts_cluster_diameter 40

# The tree is built of SLVT buffers.  Its latency sets what the 5% derates
# take from the port budgets, and these cut it by a sixth.
set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                          BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_options          {}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off read hold on the return data inputs' flops 0.5 ps below the
# router (run P42.1), so the aim covers that with a picosecond to spare.
set hold_margin          3

# Routed repair aims this far above zero to leave the partition some setup
# margin for flat timing at the top.  In run P38 it stopped short of the aim
# (encoder +1.6 ps, decoder +0.7 ps), and sign-off read both layouts within
# 0.6 ps of the router's final stage.
set setup_margin         8

# Padding of port and memory input paths, one buffer a path and round, while
# the path keeps this much setup slack
set hold_pad_cell        BUFx2_ASAP7_75t_R

# Hold buffers that repair chose and that are swapped for the pad cell where
# a path is short of setup (hold_pad.tcl)
set hold_trade_masters   {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set hold_pad_setup_keep  28
set hold_pad_rounds      4

# Where the routed repair leaves a path short of this setup slack, the final
# stage swaps cells of the path to a faster threshold (eco.tcl).  In run P44
# the hold cells that the repair added moved others, and two return data
# inputs ended 3.2 ps short.
set eco_setup_aim        2
set eco_rounds           4

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set filler_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
