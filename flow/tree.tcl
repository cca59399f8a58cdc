# ============================================================================
# tree.tcl : corners and constraints from the clock tree on
# ============================================================================

set tree_stages {cts route repair shift final}

proc corner_libs {corner} {
  global lib_dir
  set code [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $libs
}

proc read_corner_libs {corner corner_option} {
  global lib_dir memory_macros partitions build_dir
  foreach lib [corner_libs $corner] {
    read_liberty {*}$corner_option $lib
  }
  foreach macro $memory_macros {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  foreach block $partitions {
    read_liberty {*}$corner_option $build_dir/$block/${block}_${corner}.lib
  }
}

# Scan enable is left free in the layout, so that the shift paths are timed
# and get hold repair along with the functional ones.  It has no input delay,
# so its own fan-out is not timed.
proc layout_sdc {sdc_file} {
  global level_dir
  set layout_file $level_dir/layout_[file tail $sdc_file]
  set source [open $sdc_file]
  set target [open $layout_file w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  return $layout_file
}

# Reads the constraints again.  Port budgets count from the mean arrival at
# the registers once the tree stands, so the file is read with the tree
# marked as built and the clocks propagated.  The register taken as the mean
# is chosen as the file is read, so it is read again whenever the wires have
# a better estimate.
proc read_tree_constraints {sdc_file} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  run_hook constraints
}

# Opens a stage at both corners, slow for setup and fast for hold, or at the
# one corner given.
proc open_tree_stage {stage {corners {slow fast}} {sdc_file ""}} {
  global platform level_dir tree_stages

  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_corner_libs $corner [list -corner $corner]
    }
  } else {
    read_corner_libs [lindex $corners 0] {}
  }
  read_db $level_dir/$stage.odb

  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late  [expr {1.0 + $::ocv_derate}]
  if {$sdc_file eq ""} {
    set sdc_file [layout_sdc $::env(SDC_FILE)]
  }
  if {[lsearch $tree_stages $stage] >= 0} {
    read_tree_constraints $sdc_file
  } else {
    read_sdc $sdc_file
    run_hook constraints
  }
  source $platform/setRC.tcl

  # Clock nets run on M5 and above, so the tree is estimated with M5's values
  # rather than the platform's far higher clock wire value.
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use [get_lib_cells $::dont_use_cells]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
