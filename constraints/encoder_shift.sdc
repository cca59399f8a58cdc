# ============================================================================
# encoder_shift.sdc : encoder partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift runs with the test bypasses on.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports (clk)
# ----------------------------------------------------------------------------
# The partition shares the top's shift budget of 2,000 ps at every port. The
# earliest arrivals are those of the functional mode, since the launching
# registers and the tree are the same.
set core_edge [at_mean_arrival clk]

set_input_delay  {*}$core_edge -max 2000 [get_ports -filter "direction == input" cfg_*]
set_input_delay  {*}$core_edge -min  -30 [get_ports -filter "direction == input" cfg_*]
set_input_delay  {*}$core_edge -max 2000 [get_ports -filter "direction == input" rst_n]
set_input_delay  {*}$core_edge -min  -25 [get_ports -filter "direction == input" rst_n]
set_input_delay  {*}$core_edge -max 2000 [get_ports -filter "direction == input" vin*]
set_input_delay  {*}$core_edge -min  -28 [get_ports -filter "direction == input" vin*]
set_input_delay  {*}$core_edge -max 2000 [get_ports -filter "direction == input" scan_in*]
set_input_delay  {*}$core_edge -min    0 [get_ports -filter "direction == input" scan_in*]
set_output_delay {*}$core_edge -max 2000 [get_ports -filter "direction == output" {wr_* sts_*}]
set_output_delay {*}$core_edge -min  -38 [get_ports -filter "direction == output" {wr_* sts_*}]
set_output_delay {*}$core_edge -max 2000 [get_ports -filter "direction == output" {vin* scan_out*}]
set_output_delay {*}$core_edge -min    0 [get_ports -filter "direction == output" {vin* scan_out*}]
