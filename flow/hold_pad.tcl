# ============================================================================
# hold_pad.tcl : hold padding of port and memory input paths
# ============================================================================

# An input may change at the mean clock arrival, so a port register whose
# clock comes later than the mean at the fast corner needs delay before it,
# and the memories ask 50 ps of hold at every pin.  Repair judges its hold
# buffers as one batch and takes them all back when a few of them cost
# setup, which left all of these paths short.  Here each path gets buffers
# of its own, one round at a time, while its setup slack at the slow corner
# still covers another buffer.

# Repair on global routes may already have put a chain of buffers ahead of a
# port's flop, so the search goes well past one buffer.
proc hold_pad_endpoints {} {
  set endpoints {}
  foreach port [all_inputs] {
    if {[get_name $port] eq "clk"} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -levels 16] {
      if {[is_partition_pin $pin]} {
        continue
      }
      lappend endpoints $pin
    }
  }
  # A partition holds its outputs until the top's capture clock, which may
  # come well after its mean, and repair left a few of those short.
  if {[info exists ::hold_pad_output_margin]} {
    foreach port [all_outputs] {
      lappend endpoints $port
    }
  }
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![regexp {/clk$} [get_full_name $pin]]} {
        lappend endpoints $pin
      }
    }
  }
  if {[info exists ::hold_pad_pins]} {
    foreach name $::hold_pad_pins {
      lappend endpoints [get_pins $name]
    }
  }
  return [lsort -unique $endpoints]
}

# A port path into a partition is left to the partition, whose input
# budget already takes the top's earliest arrival and whose own input flops
# are padded for it.  Padding at the top as well put two buffers on the
# video inputs and cost them their setup slack.
proc is_partition_pin {pin} {
  set inst [get_cells -of_objects $pin]
  return [expr {[lsearch -exact $::partitions [get_property $inst ref_name]] >= 0}]
}

# A port gives no cell or the cells on its net, never one owner.
proc is_memory_pin {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {[llength $cells] != 1} {
    return 0
  }
  return [string match fakeram7_* [get_property $cells ref_name]]
}

# refresh is the command that brings wires and parasitics up to date after
# each round.  Without a list of endpoints the port and memory paths are
# padded.
proc pad_hold {hold_margin setup_keep buffer_cell rounds refresh {endpoints {}}} {
  if {![llength $endpoints]} {
    set endpoints [hold_pad_endpoints]
  }
  set outputs [all_outputs]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Slacks are read for every path before any buffer goes in, so that the
    # timer is not brought up to date after each one.
    # A path that misses by far gets a buffer for each 15 ps of the miss at
    # once, as far as its setup slack covers them.
    set chosen {}
    foreach pin $endpoints {
      set hold  [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      set margin $hold_margin
      if {[info exists ::hold_pad_macro_margin] && [is_memory_pin $pin]} {
        set margin $::hold_pad_macro_margin
      }
      if {[info exists ::hold_pad_output_margin] && [lsearch -exact $outputs $pin] >= 0} {
        set margin $::hold_pad_output_margin
      }
      if {$hold < $margin && $setup > $setup_keep} {
        set count [expr {min(int(($margin - $hold) / 15.0) + 1, int($setup / $setup_keep))}]
        lappend chosen $pin $count
      }
    }
    set padded 0
    global_route -start_incremental
    foreach {pin count} $chosen {
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
          -buffer_name hold_pad -net_name hold_pad
        incr padded
      }
    }
    detailed_placement
    global_route -end_incremental
    eval $refresh
    incr total $padded
    puts "hold padding round $round: $padded buffers"
    report_worst_slack -max
    report_worst_slack -min
    if {$padded == 0} {
      break
    }
  }
  puts "hold padding: $total buffers on [llength $endpoints] paths"
}

# Whether a load pin leads through buffers and inverters alone to one of
# the named pins, as a toggle flop's output leads to its clock select
proc leads_to_pins {iterm names depth} {
  set inst [$iterm getInst]
  if {[lsearch -exact $names [$inst getName]/[[$iterm getMTerm] getName]] >= 0} {
    return 1
  }
  if {$depth == 0 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal] && [leads_to_pins $next $names [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The loads of the drivers named in hold_pad_drivers, but for those that
# lead to a pin of hold_pad_skip_pins
proc hold_pad_driver_loads {} {
  set loads {}
  if {![info exists ::hold_pad_drivers]} {
    return $loads
  }
  set skipped [expr {[info exists ::hold_pad_skip_pins] ? $::hold_pad_skip_pins : {}}]
  set block [ord::get_db_block]
  foreach name $::hold_pad_drivers {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [leads_to_pins $iterm $skipped 4]} {
        continue
      }
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Hold delay on a driver's own output, once the tree stands and before any
# other hold repair, where the delay must come ahead of logic that other,
# later inputs share.  Repair would put it at the register's data pin,
# where the later inputs pay it too.  Each round adds a buffer for each
# step of the miss and measures again.
proc pad_driver_legs {hold_margin buffer_cell rounds step} {
  set total 0
  foreach pin [hold_pad_driver_loads] {
    set name [get_full_name $pin]
    for {set round 1} {$round <= $rounds} {incr round} {
      estimate_parasitics -placement
      set hold [get_property [get_pins $name] slack_min]
      puts [format "driver leg %s round %d: hold slack %.1f ps" $name $round $hold]
      if {$hold >= $hold_margin} {
        break
      }
      set count [expr {int(($hold_margin - $hold) / $step) + 1}]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
          -buffer_name hold_leg -net_name hold_leg
      }
      detailed_placement
      incr total $count
    }
  }
  puts "driver legs: $total hold buffers"
}

# Register pins of the given name whose hold slack is under the margin
proc short_register_pins {pin_name margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Hold buffers of the given masters on paths short of the setup aim are
# swapped for the faster cell while each endpoint keeps its hold aim.  Repair
# chose BUFx4 for hold on the video inputs, which at the slow corner takes
# about 11 ps more than BUFx2 for the same delay at the fast corner, and left
# those paths a few tenths of a ps short of setup.  Returns the swap count.
proc trade_hold_buffers {setup_aim hold_margin masters faster} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_aim \
                  -group_path_count 500 -endpoint_path_count 1] {
    set pin [$path pin]
    foreach cell [get_fanin -to $pin -only_cells -flat -levels 12] {
      set master [get_property $cell ref_name]
      if {[lsearch -exact $masters $master] < 0 || ![string match hold* [get_name $cell]]} {
        continue
      }
      if {[get_property $pin slack_max] >= $setup_aim} {
        break
      }
      replace_cell $cell $faster
      if {[get_property $pin slack_min] < $hold_margin} {
        replace_cell $cell $master
      } else {
        incr swapped
      }
    }
  }
  return $swapped
}
