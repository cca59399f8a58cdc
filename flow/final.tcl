# ============================================================================
# final.tcl : fillers, checks, parasitics and views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tree.tcl
source $flow_dir/settings/${level}_tree.tcl
open_tree_stage [expr {$level eq "splicer" ? "shift" : "repair"}]

set report_dir $level_dir/reports
file mkdir $report_dir
set rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set wiring_faults [need_hook wiring_faults]
set antenna_faults [check_antennas -report_file $report_dir/final_antennas.rpt]

# A report that holds text but no marker the count knows is taken as one
# violation, so that a change of its format cannot pass unseen.
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set report [open $report_dir/final_drc.rpt]
set text [read $report]
close $report
set route_violations [regexp -all -line {^\s*violation type} $text]
if {$route_violations == 0 && [string trim $text] ne ""} {
  set route_violations 1
}
puts "final checks: wiring faults $wiring_faults, antenna faults $antenna_faults, route violations $route_violations"

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# A net that shares its name with an instance, as the clock branches' root
# nets do, stops netlist readers, so such nets are renamed.
foreach inst [[ord::get_db_block] getInsts] {
  set net [[ord::get_db_block] findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
  }
}

extract_parasitics -ext_model_file $rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef

save_stage final

# The register taken as the mean clock arrival is chosen again on the final
# wires, as sign-off chooses it.
read_tree_constraints [layout_sdc $::env(SDC_FILE)]
read_spef $level_dir/final.spef

# ----------------------------------------------------------------------------
# Setup ECO
# ----------------------------------------------------------------------------

if {[info exists eco_setup_aim]} {
  source $flow_dir/eco.tcl
  puts "setup ECO: [swap_threshold_for_setup $eco_setup_aim $hold_margin $eco_rounds] cells swapped"
  save_stage final
}

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_latency -digits 1 > $report_dir/final_latency.rpt
report_clock_skew -digits 1 >> $report_dir/final_latency.rpt
report_clock_skew -hold -digits 1 >> $report_dir/final_latency.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_cell_usage -verbose > $report_dir/final_cells.rpt
