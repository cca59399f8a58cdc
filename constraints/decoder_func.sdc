# ============================================================================
# decoder_func.sdc : decoder partition, functional mode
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
# Every port but vout_ready is a flop at the pin. The latest arrival keeps
# 150 ps up to the capture where the top's arrivals of the farthest placement
# need it, and the earliest is the top's launch at its own pin register or
# port, derived in the specification's partition budget section. Outputs that
# reach top registers must hold until their capture clock, which may come
# 27 ps after the partition's mean.
set core_edge [at_mean_arrival clk]

set link_inputs [get_ports cfg_*]
set_input_delay  {*}$core_edge -max 370 $link_inputs
set_input_delay  {*}$core_edge -min -45 $link_inputs

set return_inputs [get_ports -filter "direction == input" rd_*]
set_input_delay  {*}$core_edge -max 415 $return_inputs
set_input_delay  {*}$core_edge -min -50 $return_inputs

set_input_delay  {*}$core_edge -max 175 [get_ports rst_n]
set_input_delay  {*}$core_edge -min -40 [get_ports rst_n]

set_input_delay  {*}$core_edge -max 435 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min -40 [get_ports scan_in*]

set link_outputs [get_ports -filter "direction == output" {rd_* sts_*}]
set_output_delay {*}$core_edge -max 493 $link_outputs
set_output_delay {*}$core_edge -min -35 $link_outputs

set port_outputs [get_ports -filter "direction == output" {vout_* scan_out*}]
set_output_delay {*}$core_edge -max 493 $port_outputs
set_output_delay {*}$core_edge -min   0 $port_outputs

# ----------------------------------------------------------------------------
# Egress handshake (vout_ready, clk)
# ----------------------------------------------------------------------------
# vout_ready is the one port without a flop at the pin. It enables the output
# and skid registers directly. Of the 373 ps that the 320 ps outside the chip
# and the uncertainty leave, the top's wire from the port takes up to 65 ps
# and the decoder the rest.
set_input_delay {*}$core_edge -max 385 [get_ports vout_ready]
set_input_delay {*}$core_edge -min -45 [get_ports vout_ready]
