# ============================================================================
# abstract.tcl : partition views for the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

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
open_stage $::env(ABSTRACT_STAGE) $level_dir/abstract.sdc

# The top places and routes against this outline, its pins and its M6
# supply straps, and times against the model of each corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $level_dir/${level}_$corner.lib
