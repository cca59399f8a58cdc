# ============================================================================
# encoder_func.sdc : encoder partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 714 [get_ports clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the test bypasses off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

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
# Partition budget (clk)
# ----------------------------------------------------------------------------
# Every port is a flop at the pin. The latest arrival keeps 150 ps up to the
# capture where the top's arrivals need it, and the earliest is the top's
# launch at its own pin register or port, derived in the specification's
# partition budget section. Outputs that reach top registers must hold until
# their capture clock, which may come 30 ps after the partition's mean.
set core_edge [at_mean_arrival clk]

set link_inputs [get_ports cfg_*]
set_input_delay  {*}$core_edge -max 355 $link_inputs
set_input_delay  {*}$core_edge -min -30 $link_inputs

set_input_delay  {*}$core_edge -max 335 [get_ports rst_n]
set_input_delay  {*}$core_edge -min -25 [get_ports rst_n]

set video_inputs [get_ports -filter "direction == input" vin*]
set_input_delay  {*}$core_edge -max 455 $video_inputs
set_input_delay  {*}$core_edge -min -28 $video_inputs

set_input_delay  {*}$core_edge -max 260 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min   0 [get_ports scan_in*]

set link_outputs [get_ports -filter "direction == output" {wr_* sts_*}]
set_output_delay {*}$core_edge -max 493 $link_outputs
set_output_delay {*}$core_edge -min -38 $link_outputs

set port_outputs [get_ports -filter "direction == output" {vin* scan_out*}]
set_output_delay {*}$core_edge -max 493 $port_outputs
set_output_delay {*}$core_edge -min   0 $port_outputs
