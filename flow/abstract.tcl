# ============================================================================
# abstract.tcl : partition views for the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tree.tcl

# The model is timed without the input drivers of the constraints, because
# a driving cell on the clock port would be counted into every arc.
set source [open $::env(SDC_FILE)]
set model_sdc [open $level_dir/abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc

# A view of the routed layout carries its tree and extracted wires.  Scan
# enable is left free, as in the layout, so that the view keeps the checks
# of both the functional and the shift inputs.
set stage $::env(ABSTRACT_STAGE)
if {[lsearch $tree_stages $stage] >= 0} {
  open_tree_stage $stage [list $corner] [layout_sdc $level_dir/abstract.sdc]
  read_spef $level_dir/$stage.spef
} else {
  open_stage $stage $level_dir/abstract.sdc
  estimate_parasitics -placement
}

# The top places and routes against this outline, its pins and its M6
# supply straps, and times against the model of each corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}

write_timing_model -library_name ${level}_$corner $level_dir/${level}_$corner.lib
