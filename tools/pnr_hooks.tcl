# ============================================================================
# pnr_hooks.tcl : laypnr's own commands at fixed points of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Timing and repair read the Liberty tables as they are, as sign-off does
# (-placed: -share 1 -early 1 -coupling 1 -stacks 0 -ports 0).  Without
# -share the router takes 0.94 of each late data delay below 1.2 V, which
# read the encoder's DCT paths 22 ps and the decoder's scan ports 7.5 ps
# better than sign-off.  The port delays are fixed budgets (-ports 0), and
# sign-off times without crosstalk (-coupling 1).  With the default coupling
# the top took 46,000 buffers on its long nets.
proc hook_constraints {} {
  set_signoff_aim -placed
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# No tree is built later than it could be to spare hold buffers on the paths
# into it (CTS-0957).  At the top the tree of clk_axi was built 163 ps late
# for that, and the branch balance then delayed every clk sink past its
# insertion limit (run P41).
proc hook_cts_options {} {
  return {-no_tree_balance}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Ports are timed against the latency of the clock tree still to come.
proc hook_placement_options {} {
  return {-virtual_cts}
}

# Worst late path of each register that misses, with its logic, buffer and
# wire shares, for the run records.
proc hook_place_reports {report_dir} {
  report_failing_paths -format tsv -max_count 500 -file $report_dir/place_failing.tsv
}

# ----------------------------------------------------------------------------
# Routed repair and checks
# ----------------------------------------------------------------------------

# Setup and hold repair on extracted wires, with the detailed route of what
# it changed.  With design 0 only timing is repaired, not slew or load.
proc hook_routed_repair {setup_margin hold_margin rules drc_report design} {
  set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]]
  if {!$design} {
    lappend options -skip_design
  }
  repair_routed_timing {*}$options
}

# Opens, shorts and dangling wires of the routed nets, as a count.
proc hook_wiring_faults {} {
  return [check_wiring]
}
