# ============================================================================
# place.tcl : taps, placement, scan chains and repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage power

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A wire-length placement alone is enough to order the chains.
global_placement -skip_nesterov_place -density $place_density
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven {*}[run_hook placement_options] -density $place_density

# The placer's own timing buffers are dropped before repair.  At the top it
# had added 62,000 of them, and repair built on them chains of weak buffers
# that ran up and down the spine.
remove_buffers
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $level_dir/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report_dir/place_setup.rpt
report_cell_usage -verbose > $report_dir/place_cells.rpt
run_hook place_reports $report_dir

# Congestion as the router will find it
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
