# ============================================================================
# encoder.tcl : layout settings of the encoder partition
# ============================================================================

set memory_macros        {fakeram7_64x256}
set partitions           {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization     0.62
set core_aspect          1.00
set core_margin          1.08
set core_limit           {3456 691}
set macro_halo           2.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers        M2-M6
set clock_layers         M4-M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_grid           partition

# layer  width  spacing  pitch  offset
# M5 pairs stand twice as close as the M6 ones.  At 5.4 um the encoder's
# drop was 1.14% of VDD, over its 1% share.
set power_straps {
  M5     0.120  0.072    2.70   0.300
  M6     0.288  0.096    5.40   0.513
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_distance         25
set place_density        0.72

# Registers fixed beside their pins, for all ports but these
set pin_registers        1
set pin_register_exempt  {clk scan_en test_mode scan_in* scan_out*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains          12
set scan_chain_max       2000

# Inputs held in the run that finds the flops reset clears
set reset_hold           {rst_n 0 scan_en 0 test_mode 0}
