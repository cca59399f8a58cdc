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
# Partition budget (all ports, clk)
# ----------------------------------------------------------------------------
# Every port is a flop at the pin. An output may arrive 200 ps after the mean
# clock arrival and an input has 150 ps up to the capturing flop, both with
# the 21 ps setup uncertainty already taken out of the rest of the cycle.
set core_edge [at_mean_arrival clk]

set inputs [get_ports -filter "direction == input" {vin* cfg_* rst_n scan_in*}]
set_input_delay  {*}$core_edge -max 543 $inputs
set_input_delay  {*}$core_edge -min   0 $inputs
set_output_delay {*}$core_edge -max 493 [all_outputs]
set_output_delay {*}$core_edge -min   0 [all_outputs]
