# ============================================================================
# repair.tcl : hold padding and repair on extracted wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tree.tcl
source $flow_dir/settings/${level}_tree.tcl
open_tree_stage route

set report_dir $level_dir/reports
file mkdir $report_dir
set rules $platform/rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $rules
read_tree_constraints [layout_sdc $::env(SDC_FILE)]
extract_parasitics -for_timing -ext_model_file $rules

# ----------------------------------------------------------------------------
# Hold padding
# ----------------------------------------------------------------------------

source $flow_dir/hold_pad.tcl
pad_hold $hold_margin $hold_pad_setup_keep $hold_pad_cell $hold_pad_rounds \
  [list apply {{rules} {detailed_route; extract_parasitics -for_timing -ext_model_file $rules}} $rules]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

need_hook routed_repair $setup_margin $hold_margin $rules $report_dir/repair_drc.rpt 1

# ----------------------------------------------------------------------------
# Hold buffers that cost setup
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
global_route -start_incremental
set traded [trade_hold_buffers $setup_margin $hold_margin $hold_trade_masters $hold_pad_cell]
puts "hold buffers traded: $traded"
if {[info exists partition_pad_margin]} {
  source $flow_dir/partition_pad.tcl
  set padded [pad_partition_minimums $partition_pad_margin $partition_pad_setup_keep $hold_pad_cell 12.0 30.0]
  puts "partition input buffers: $padded"
  incr traded $padded
}
detailed_placement
global_route -end_incremental
if {$traded > 0} {
  detailed_route -output_drc $report_dir/repair_drc.rpt
}

save_stage repair

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
