# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]]
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Stand-in netlist and parasitics of an unrouted level
# ----------------------------------------------------------------------------

# Until the routed layouts exist, each level is estimated from its placed
# database on a global route. No constraints are read here, because the
# estimate leaves out ideal clock nets and nets held constant by case
# analysis, and the flat session must find every net annotated. This task
# runs in the router, which reads the database; the timing sessions below
# run in OpenSTA.
if {$::env(FLAT_TASK) eq "standin"} {
  source $flow_dir/common.tcl
  open_stage $::env(FLAT_STAGE) /dev/null
  global_route -allow_congestion
  estimate_parasitics -global_routing -spef_file $::env(FLAT_SPEF)
  write_verilog -remove_cells {TAPCELL*} $::env(FLAT_NETLIST)
  exit
}

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set sdc_file   $::env(FLAT_SDC)
set stage      $::env(FLAT_STAGE)
set source_dir $::env(FLAT_DIR)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

set summary [open $report_dir/summary.txt w]
fconfigure $summary -buffering line
puts $summary "session $mode $corner $stage"

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The cell Liberty is in picoseconds and must come first, since the first
# library sets the units. The macros have a typical view only.
set corner_code [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

with_output_to_variable units {report_units}
regexp {time\s+(\S+)} $units -> time_unit
puts $summary "time_unit $time_unit"

# ----------------------------------------------------------------------------
# Netlists, linked as one hierarchy
# ----------------------------------------------------------------------------

foreach level {splicer encoder decoder} {
  foreach kind {v spef} {
    set path($level,$kind) $source_dir/$level/$stage.$kind
    if {![file readable $path($level,$kind)]} {
      error "missing $path($level,$kind)"
    }
    puts $summary "input $level $kind [file normalize $path($level,$kind)]"
  }
  read_verilog $path($level,v)
}
link_design splicer

# Leaf instances without a library view are allowed only where they have no
# signal pins (taps, fillers).
set boxes 0
foreach inst [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    if {[llength [get_pins -quiet -of_objects $inst]]} {
      puts $summary "no_library [get_full_name $inst] [get_property $inst ref_name]"
    } else {
      incr boxes
    }
  }
}
puts $summary "physical_only $boxes"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's own file is read at the root, and each partition's file into
# every placement of that partition.
read_spef $path(splicer,spef)
foreach level {encoder decoder} {
  foreach inst [get_cells -filter "ref_name == $level" *] {
    read_spef -path [get_full_name $inst] $path($level,spef)
    puts $summary "partition [get_full_name $inst] $level"
  }
}

# Drivers without parasitics count only where their net has loads. OpenSTA
# runs the body of with_output_to_variable inside its own procedure, where
# the script's variables are unseen, so each command is built as a list.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [string match "Found *" $driver]} continue
  set object [get_pins -quiet $driver]
  if {$object eq ""} {
    set object [get_ports -quiet $driver]
  }
  if {$object eq ""} {
    error "unannotated driver $driver not found"
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net in {"" NULL}} continue
  with_output_to_variable connections [list report_net [get_full_name $net]]
  if {![regexp {Number of loads:\s+(\d+)} $connections -> loads]} {
    error "no load count for $driver"
  }
  if {$loads > 0} {
    puts $summary "unannotated $driver $loads"
  }
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The flow's own derate comes first, as in the layout stages, so that the
# derates of the constraints win. The port budgets count from the mean
# clock arrival once the tree is built.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set ::clock_tree_built $::env(FLAT_TREE)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts $summary "sdc [file normalize $sdc_file]"
puts $summary "clock_tree_built $::clock_tree_built"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  if {![regexp "worst slack $side (\\S+)" $text -> wns]} {
    error "unread worst slack: $text"
  }
  with_output_to_variable text [list report_tns -$side -digits 2]
  if {![regexp "tns $side (\\S+)" $text -> tns]} {
    error "unread total negative slack: $text"
  }
  puts $summary "${check}_wns $wns"
  puts $summary "${check}_tns $tns"

  report_checks -path_delay $side -group_path_count 20 -format json > $report_dir/$check.json
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 > $report_dir/$check.rpt
}

# ----------------------------------------------------------------------------
# Paths between clk and clk_axi
# ----------------------------------------------------------------------------

set clocks [lmap clock [all_clocks] {get_name $clock}]
puts $summary "clocks $clocks"
foreach {from to} {clk_axi clk clk clk_axi} {
  if {$from ni $clocks || $to ni $clocks} continue
  foreach {check side} {setup max hold min} {
    set name ${from}_to_${to}_$check
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 10 -format json > $report_dir/$name.json
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 3 -format full_clock_expanded -digits 2 > $report_dir/$name.rpt
    puts $summary "crossing $name"
  }
}

# Earliest and latest data arrival over the given pins, both edges. An edge
# that no path reaches reads as an infinite arrival and is skipped.
proc pin_arrivals {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    foreach property {arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend early $value
      }
    }
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend late $value
      }
    }
  }
  if {![llength $early]} {
    return "\t"
  }
  return [format "%.3f\t%.3f" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# Arrivals at each partition pin against the mean clock arrival at that
# placement's registers, with the top's registers at the other end, for the
# derivation of the partition budgets.
set port_file [open $report_dir/partition_ports.tsv w]
puts $port_file "kind\tpin\tother\tclock_min\tclock_max\tdata_min\tdata_max"
foreach level {encoder decoder} {
  foreach inst [get_cells -filter "ref_name == $level" *] {
    set inst_name [get_full_name $inst]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
      if {![string match "$inst_name/*" [get_full_name $pin]]} continue
      if {[get_property [get_cells -of_objects $pin] is_memory]} continue
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    puts $port_file [format "mean\t%s\t%d\t%.3f\t%.3f\t\t" $inst_name $count \
      [expr {$total / $count}] [expr {$total / $count}]]

    foreach boundary [get_pins $inst_name/*] {
      set direction [get_property $boundary direction]
      set name [get_full_name $boundary]
      if {[regexp {/(clk|scan_en|test_mode)$} $name]} continue
      set net [get_nets -quiet $name]
      if {$net eq ""} continue
      set pins {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property $pin direction] eq [expr {$direction eq "input" ? "input" : "output"}]} {
          lappend pins $pin
        }
      }
      if {![llength $pins]} continue

      # Input: the top's launch registers, their clock and output arrivals
      if {$direction eq "input"} {
        foreach start [get_fanin -to $pins -flat -startpoints_only] {
          if {[get_property $start is_port]} {
            puts $port_file "input_port\t$name\t[get_full_name $start]\t\t\t[pin_arrivals $pins]"
            continue
          }
          set outputs [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == output"]
          puts $port_file "input_register\t$name\t[get_full_name $start]\t[format %.3f [get_property $start arrival_min_rise]]\t[format %.3f [get_property $start arrival_max_rise]]\t[pin_arrivals $outputs]"
        }
        puts $port_file "input_pin\t$name\t\t\t\t[pin_arrivals $pins]"
        continue
      }

      # Output: the top's capture registers and their clock arrival
      foreach end [get_fanout -from $pins -flat -endpoints_only] {
        if {[get_property $end is_port]} {
          puts $port_file "output_port\t$name\t[get_full_name $end]\t\t\t[pin_arrivals $pins]"
          continue
        }
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"]
        if {$clock_pin eq "" || [string match "$inst_name/*" [get_full_name $end]]} continue
        set clock_pin [lindex $clock_pin 0]
        puts $port_file "output_register\t$name\t[get_full_name $end]\t[format %.3f [get_property $clock_pin arrival_min_rise]]\t[format %.3f [get_property $clock_pin arrival_max_rise]]\t[pin_arrivals $pins]"
      }
    }
  }
}
close $port_file

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Every pin that carries a clock is listed with its worst slew. A register
# clock pin is a sink and gets its early and late arrival of the rising
# edge, which includes the source latency of a generated clock. Clock gates
# are listed as sinks too, and the verdict counts them as tree cells.
set falling [all_registers -fall_clock [all_clocks] -clock_pins]
puts $summary "falling_sinks [llength $falling]"

set sink_list [all_registers -clock_pins]
foreach pin $sink_list {
  set sink([get_full_name $pin]) 1
}

set unclocked 0
foreach pin $sink_list {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
puts $summary "unclocked_sinks $unclocked"

# Register clock pins behind the source pins of the generated clocks
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source_pin [get_property $clock sources] {
    foreach pin [get_fanin -to $source_pin -startpoints_only -trace_arcs all] {
      set clock_source([get_full_name $pin]) 1
    }
  }
}

# The clk_axi divider's toggle flop is clocked early on a branch of its own
# in both modes. The shift mode defines no generated clock, so its clock pin
# is taken from the tree settings, or it would count as a sink there.
interp create tree_settings
tree_settings eval [list source $flow_dir/settings/splicer_tree.tcl]
foreach name [tree_settings eval {set cts_divider_pins}] {
  if {[info exists sink($name)]} {
    set clock_source($name) 1
  }
}
interp delete tree_settings

set pin_file [open $report_dir/clock_pins.txt w]
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  set pin_clocks [get_property $pin clocks]
  if {![llength $pin_clocks]} continue
  set name  [get_full_name $pin]
  set names [join [lmap clock $pin_clocks {get_name $clock}] ,]
  set slew  [get_property $pin slew_max]
  if {[info exists sink($name)]} {
    set inst [get_cells -of_objects $pin]
    # A register whose output carries a clock, such as the clk_axi divider's
    # toggle flop, is a source of a generated clock and no sink of its own
    # clock's tree.  It runs ahead of the other registers on purpose, and is
    # left out of insertion and skew as the sign-off's port budgets leave it
    # out of the mean arrival.
    set source [info exists clock_source($name)]
    if {[get_property $inst is_memory]} {
      set kind macro
    } elseif {[get_property $inst is_clock_gate]} {
      set kind gate
    } elseif {$source} {
      set kind source
    } else {
      set kind flop
    }
    puts $pin_file [format "%s %s %s %.3f %.3f %.3f" $kind $name $names $slew \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  } else {
    puts $pin_file [format "tree %s %s %.3f" $name $names $slew]
  }
}
close $pin_file
puts $summary "sinks [llength $sink_list]"

puts $summary "done"
close $summary
