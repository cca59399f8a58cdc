# ============================================================================
# settings.tcl : decoder settings that break the floorplan targets
# ============================================================================

set memory_macros {fakeram7_64x256}
set partitions    {}

set core_utilization 0.50
set macro_halo       2.0
set signal_layers    M2-M7
set clock_layers     M4-M6
set scan_chains      8
set scan_chain_max   2000

# layer  width  spacing  pitch  offset
set power_straps {
  M5     0.120  0.072    5.40   0.300
  M7     0.288  0.096    5.40   0.513
}
