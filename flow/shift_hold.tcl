# ============================================================================
# shift_hold.tcl : hold repair of the shift mode on routed wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tree.tcl
source $flow_dir/settings/${level}_tree.tcl

# In the shift mode the clock select passes clk to the registers of clk_axi
# through its bypass leg, whose delay matches the divider's leg only to a
# few ps once routed.  Scan paths between the two sets of registers then
# miss hold in the shift mode alone, so they are repaired in a session that
# holds only the shift constraints.  This follows the functional repair,
# which took load off the launch registers of some of these paths and made
# them up to 21 ps faster after an earlier shift repair (run P39).  With scan_en held at 1 only scan paths
# are timed, and the functional paths keep their slack.  Hold is read at the
# fast corner alone, one corner in the session as sign-off reads it.
set shift_sdc [file join [file dirname $::env(SDC_FILE)] ${level}_shift.sdc]
open_tree_stage repair {fast} [layout_sdc $shift_sdc]

set report_dir $level_dir/reports
file mkdir $report_dir
set rules $platform/rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -min
report_tns -min

if {![info exists shift_hold_margin]} {
  set shift_hold_margin $hold_margin
}
need_hook routed_repair 0 $shift_hold_margin $rules $report_dir/shift_drc.rpt 0

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -min
report_tns -min

# Ends that repair left short
# Repair stopped short of a few scan inputs, and of data pins of the clk_axi
# registers, whose crossings the shift mode times against the same clk
# edge.  These get buffers of their own: scan inputs up to the shift aim,
# data pins only up to the functional hold aim, since their functional
# paths must keep their setup slack.
source $flow_dir/hold_pad.tcl
set refresh [list apply {{rules} {detailed_route; extract_parasitics -for_timing -ext_model_file $rules}} $rules]
set scan_inputs [short_register_pins SI $shift_hold_margin]
puts "short scan inputs: [llength $scan_inputs]"
if {[llength $scan_inputs]} {
  pad_hold $shift_hold_margin $hold_pad_setup_keep $hold_pad_cell $hold_pad_rounds $refresh $scan_inputs
}
set data_pins [short_register_pins D $hold_margin]
puts "short data pins: [llength $data_pins]"
if {[llength $data_pins]} {
  pad_hold $hold_margin $hold_pad_setup_keep $hold_pad_cell $hold_pad_rounds $refresh $data_pins
}

report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/shift_hold.rpt

save_stage shift
