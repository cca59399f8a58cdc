# ============================================================================
# handoff.tcl : timing models, abstracts and resolved constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tree.tcl

set mode     $::env(VIEW_MODE)
set task     $::env(HANDOFF_TASK)
set work_dir [file normalize $::env(HANDOFF_WORK)]
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Timing model of one mode at one corner
# ----------------------------------------------------------------------------

# The model is timed without the input drivers of the constraints, because
# a driving cell on the clock port would be counted into every arc.  The
# mode's constants on ports are left out too, since a pin held constant gets
# no check in the model, and the top holds the same pins by its own case
# analysis in each mode.
if {$task eq "model"} {
  set source [open $::env(SDC_FILE)]
  set model_sdc $work_dir/${level}_${mode}_model.sdc
  set target [open $model_sdc w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis\s+\S+\s+\[get_ports)} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target

  open_tree_stage final [list $corner] $model_sdc
  read_spef $level_dir/final.spef

  if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  }
  write_timing_model -library_name ${level}_${mode}_$corner $::env(VIEW_LIB)
}

# ----------------------------------------------------------------------------
# Constraints with every command resolved
# ----------------------------------------------------------------------------

# The port budgets name the register nearest the mean clock arrival, which
# the file chooses as it is read.  It is read here on the final netlist and
# parasitics at both corners, as the final stage read it, and written back
# with that register named.
if {$task eq "sdc"} {
  define_corners slow fast
  foreach view_corner {slow fast} {
    read_corner_libs $view_corner [list -corner $view_corner]
  }
  read_verilog $level_dir/final.v
  link_design $level

  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late  [expr {1.0 + $ocv_derate}]
  read_spef $level_dir/final.spef
  read_tree_constraints $::env(SDC_FILE)
  write_sdc -no_timestamp $::env(VIEW_SDC)
}
