# ============================================================================
# cts.tcl : clock trees, then setup repair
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

set tree_options [list -max_skew $cts_max_skew -max_slew $cts_max_slew -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_options {*}[run_hook cts_options]]

if {[llength $partitions]} {
  source $flow_dir/block_clocks.tcl
  set clock_nets [split_clock_roots $partitions $cts_divider_pins $cts_root_cell]
  foreach gate $cts_clock_gates {
    lappend clock_nets [[[[[ord::get_db_block] findInst $gate] findITerm Y] getNet] getName]
  }
  set channels [block_macro_channels $cts_channel_gap $cts_channel_mouth]
  clock_tree_synthesis {*}$tree_options -clk_nets $clock_nets
  set channels [legalize_clock_cells $channels]
  read_tree_constraints [layout_sdc $::env(SDC_FILE)]
  balance_branches $partitions $cts_delay_cell $cts_balance_passes
  if {[info exists cts_bypass_pins]} {
    delay_bypass_leg {*}$cts_bypass_pins $cts_delay_cell $cts_balance_passes
  }
} else {
  clock_tree_synthesis {*}$tree_options
}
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
# Hold delay on driver legs
# ----------------------------------------------------------------------------

if {[info exists hold_pad_drivers]} {
  source $flow_dir/hold_pad.tcl
  pad_driver_legs $hold_margin $hold_pad_cell $hold_pad_rounds 12.0
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Hold is repaired once the wires are routed.  On estimated clock wires the
# repair padded port paths with buffers that the routed tree did not need,
# and they cost those paths their setup slack.
repair_timing -setup
detailed_placement
check_placement
if {[info exists channels]} {
  puts "clock cells in macro channels: [clock_cells_in $channels] of [llength $channels] channels"
}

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
