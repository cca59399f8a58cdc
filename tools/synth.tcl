# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

lassign $argv top file_list sdc out_dir resets black_boxes

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set files {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $channel

set box_options {}
foreach box $black_boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their source names, polarity and count, so that the sign-off
# RTL comparison and equivalence can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers (the SDC's
# reference pin after the tree), so the estimate must not charge the depth of
# the tree to paths at the ports.
set_layout_estimate -figures {latency_buffers 0 latency_growth 0}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_self_check > $out_dir/synth_self_check.txt
