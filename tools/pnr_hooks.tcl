# ============================================================================
# pnr_hooks.tcl : laypnr's own commands at fixed points of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Timing and repair aim at the sign-off reading.  The port delays are fixed
# budgets, not shares of a period that may move, so they are held as written
# (-ports 0).  Sign-off times without crosstalk, so repair does not buffer
# against it (-coupling 1).  With the default the top took 46,000 buffers on
# its long nets and lost 150 ns of TNS to weak repeater chains.
proc hook_constraints {} {
  set_signoff_aim -ports 0 -coupling 1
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
