# ============================================================================
# splicer.tcl : layout settings of the top level
# ============================================================================

set memory_macros        {fakeram7_256x256 fakeram7_128x64}
set partitions           {encoder decoder}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set macro_halo           2.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers        M2-M7
set clock_layers         M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_grid           top

# Repeaters on top wires longer than this, in um
set max_wire_length      200

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_distance         25
set place_density        0.60
set pin_registers        0
set buffer_logic_ports   1

# The port buffers are SLVT, since vout_ready's top leg is 65 ps and the
# RVT buffer took 42 ps of it at the slow corner.
set port_buffer_cell     BUFx4f_ASAP7_75t_SL
set clock_ports          {clk}

# The divider's phase copy is clocked some 350 ps after the toggle flop that
# feeds it, and the hold delay that its data needs delayed the divider clear.
# The placer took it 280 um towards the axi_phase pin, and that wire with
# the hold delay cost the clear 55 ps of setup at sign-off.
set place_beside         {u_clock_reset.u_divider.phase$_DFF_P_ u_clock_reset.u_divider.divided$_DFF_P_}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own chains take scan_in[9:0] and scan_out[9:0].
set scan_chains          10
set scan_chain_max       2000

# Inputs held in the run that finds the flops reset clears
set reset_hold           {core_rst_n 0 axi_rst_n 0 scan_en 0 test_mode 0}

# The clk_axi toggle flop is clocked from a branch of its own, well ahead of
# the top's registers, so it stays out of the chains.
set scan_exclude         {u_clock_reset.u_divider.divided$_DFF_P_}
