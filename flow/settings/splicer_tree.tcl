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
set cts_delay_cell       BUFx4_ASAP7_75t_SL
set cts_balance_passes   4
set cts_clock_gates      {u_clock_reset.u_divider.u_bypass}
set cts_divider_pins     {u_clock_reset.u_divider.divided$_DFF_P_/CLK u_clock_reset.u_divider.u_bypass/A1}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set hold_margin          2

# Sign-off read the decoder's routed setup slack 12 ps below the router's
# own reading, so routed repair aims this far above zero.
set setup_margin         8

# Padding of port and memory input paths, one buffer a path and round, while
# the path keeps this much setup slack
set hold_pad_cell        BUFx2_ASAP7_75t_R
set hold_pad_setup_keep  28
set hold_pad_rounds      4

# The phase copy of the divider's toggle flop is on the top's branch, some
# 350 ps after the toggle flop that feeds it.
set hold_pad_pins        {u_clock_reset.u_divider.phase$_DFF_P_/D}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set filler_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
