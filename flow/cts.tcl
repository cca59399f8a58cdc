# ============================================================================
# cts.tcl : clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tree.tcl
source $flow_dir/settings/${level}_tree.tcl
open_tree_stage place

set report_dir $level_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}[run_hook cts_options]
global_connect

# The budgets of the ports follow the tree, so the constraints are read again.
estimate_parasitics -placement
read_tree_constraints [layout_sdc $::env(SDC_FILE)]
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/cts_latency_before_repair.rpt
report_clock_skew -digits 1 >> $report_dir/cts_latency_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_clock_skew -digits 1 >> $report_dir/cts_latency.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/cts_hold.rpt
report_cell_usage -verbose > $report_dir/cts_cells.rpt
