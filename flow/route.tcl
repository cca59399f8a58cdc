# ============================================================================
# route.tcl : global route, repair on its wires, detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tree.tcl
source $flow_dir/settings/${level}_tree.tcl
open_tree_stage cts

set report_dir $level_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_tree_constraints [layout_sdc $::env(SDC_FILE)]
estimate_parasitics -global_routing

# Partitions' clock branch on the routed tree
if {[llength $partitions]} {
  source $flow_dir/block_clocks.tcl
  if {[balance_block_branch $partitions $cts_delay_cell]} {
    estimate_parasitics -global_routing
    read_tree_constraints [layout_sdc $::env(SDC_FILE)]
    estimate_parasitics -global_routing
  }
}

report_worst_slack -max
report_worst_slack -min
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_after_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

save_stage route
