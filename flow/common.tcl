# ============================================================================
# common.tcl : libraries, corner and stage files for every step
# ============================================================================

set level     $::env(LEVEL)
set flow_dir  [file normalize [file dirname [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set level_dir $build_dir/$level
set platform  $::env(PLATFORM_DIR)

source $flow_dir/settings/$level.tcl
set_thread_count $::env(THREADS)

# The router's own commands come in through hooks, when the make include
# names a hooks file.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name args} {
  if {[llength [info procs hook_$name]]} {
    return [hook_$name {*}$args]
  }
  return {}
}

# A step that only the layout tool's own commands can make fails without its
# hook.
proc need_hook {name args} {
  if {![llength [info procs hook_$name]]} {
    error "no hook_$name in the hooks file: this step has no stand-in"
  }
  return [hook_$name {*}$args]
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# Every stage runs at the slow corner.  The partition views are also written
# at the typical and fast corners, each in a session of its own, because a
# view written with several corners loaded takes the slow clock-to-output.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set corner_code [dict get {slow SS typical TT fast FF} $corner]

set lib_dir $platform/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner_code}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner_code}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
}

# On-chip variation, each way
set ocv_derate 0.05

# Thin cells that crowd the pins, scan flops (added by the swap), clock gates
# and the one flip-flop without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan twins of the plain flip-flops
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

# Opens the design as the named stage left it, or from the netlist for synth.
proc open_stage {stage {sdc_file ""}} {
  global platform lib_dir cell_libs memory_macros partitions build_dir level level_dir

  if {$stage eq "synth"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $memory_macros {
      read_lef $platform/lef/$macro.lef
    }
    foreach block $partitions {
      read_lef $build_dir/$block/$block.lef
    }
  }

  foreach lib $cell_libs {
    read_liberty $lib
  }
  foreach macro $memory_macros {
    read_liberty $lib_dir/$macro.lib
  }
  foreach block $partitions {
    read_liberty $build_dir/$block/${block}_${::corner}.lib
  }

  if {$stage eq "synth"} {
    read_verilog $level_dir/synth.v
    link_design $level
  } else {
    read_db $level_dir/$stage.odb
  }

  # The constraints come after the flow's own derate, so that any derate
  # they set themselves wins.
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late  [expr {1.0 + $::ocv_derate}]
  if {$sdc_file eq ""} {
    set sdc_file $::env(SDC_FILE)
  }
  read_sdc $sdc_file
  run_hook constraints
  source $platform/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops drop analysis
  # on the top's mesh.  The values are those of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use [get_lib_cells $::dont_use_cells]
  if {$stage ne "synth"} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  }
}

proc save_stage {stage} {
  global level_dir
  write_db      $level_dir/$stage.odb
  write_def     $level_dir/$stage.def
  write_verilog $level_dir/$stage.v
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
