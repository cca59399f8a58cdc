# ============================================================================
# decoder.tcl : layout settings of the decoder partition
# ============================================================================

set memory_macros        {fakeram7_64x256}
set partitions           {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization     0.64
set core_aspect          0.70
set core_margin          1.08
set core_limit           {2921 409}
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
set power_straps {
  M5     0.120  0.072    5.40   0.300
  M6     0.288  0.096    5.40   0.513
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_distance         25
set place_density        0.72

# Registers fixed beside their pins, for all ports but these
set pin_registers        1
set pin_register_exempt  {clk scan_en test_mode vout_ready scan_in* scan_out*}

# Exempt inputs that drive logic, and so need a buffer at the pin
set buffered_ports       {vout_ready}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains          8
set scan_chain_max       2000

# Inputs held in the run that finds the flops reset clears
set reset_hold           {rst_n 0 scan_en 0 test_mode 0}
