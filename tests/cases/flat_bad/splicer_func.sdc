# ============================================================================
# splicer_func.sdc : flat timing bad case, clock far too fast
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# A 200 ps clock, which no path of the design meets.
create_clock -name clk -period 200 [get_ports clk]
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_reset.u_divider.u_bypass/Y]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# A clock-path slew limit that no tree meets
set_max_transition 5 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
