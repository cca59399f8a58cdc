# ============================================================================
# partition_pad.tcl : top's port paths padded to partition budgets
# ============================================================================

# The top's own hold check times a partition pin against the partition's
# timing view, which asks less than the partition's input minimum, counted
# from the mean clock arrival at its registers.  Flat timing of run P42.5
# read the encoder's video inputs 32 ps before its mean against the minimum
# of -28 ps.  A path from a port of the top into a partition pin is padded
# until its earliest arrival lies the margin after the minimum, as far as
# its setup slack at the top and the pin's input maximum allow.  A path that
# a register of the top launches is left alone, since its minimum counts
# from that register.

# Budgets of a partition's functional inputs in ps, as pattern, minimum and
# maximum, in the order of its sign-off configuration, where the first
# match counts
proc partition_budgets {master} {
  set stream [open [file join $::flow_dir .. signoff $master.toml]]
  set text [read $stream]
  close $stream
  set budgets {}
  foreach entry [lrange [split [string map {"\[\[timing.port\]\]" \x01} $text] \x01] 1 end] {
    if {![regexp {name\s*=\s*"([^"]+)"} $entry -> pattern]
        || ![regexp {modes\s*=\s*\[([^\]]*)\]} $entry -> modes]
        || ![string match {*"func"*} $modes]
        || ![regexp {input_ns\s*=\s*\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $entry -> minimum maximum]} {
      continue
    }
    lappend budgets $pattern [expr {1000.0 * $minimum}] [expr {1000.0 * $maximum}]
  }
  if {![llength $budgets]} {
    error "partition_pad: no input budget in the configuration of $master"
  }
  return $budgets
}

# Middle of a partition view's clock tree latency at the first input slew
proc view_latency {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set sum 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "partition_pad: no $kind arc in $lib_file"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2.0}]
}

# Late arrival of clk at a pin, at one corner
proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "partition_pad: no arrival of clk at [get_full_name $pin]"
  }
  return $late
}

proc port_driven {pin} {
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      return 1
    }
  }
  return 0
}

# Earliest or latest data arrival at a pin over both edges
proc pin_data_arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::[expr {$side eq "min" ? "min" : "max"}] {*}$values]
}

# The mean of a placement is taken as the late arrival at its clock pin and
# the middle of its view's clock tree latency, at each corner.  On run P42.6
# its latest latency put the mean 28 ps late at the slow corner, against
# the scan inputs' arrivals in flat timing of run P42.5.  Each buffer adds
# about fast_step at the fast corner and slow_step at the slow one.  Returns
# the count of buffers.
proc pad_partition_minimums {margin setup_keep buffer_cell fast_step slow_step} {
  set padded 0
  foreach master $::partitions {
    set budgets [partition_budgets $master]
    set fast_internal [view_latency $::build_dir/$master/${master}_fast.lib]
    set slow_internal [view_latency $::build_dir/$master/${master}_slow.lib]
    foreach inst [get_cells -filter "ref_name == $master"] {
      set name [get_full_name $inst]
      set clock_pin [get_pins $name/clk]
      set fast_mean [expr {[late_arrival $clock_pin fast] + $fast_internal}]
      set slow_mean [expr {[late_arrival $clock_pin slow] + $slow_internal}]
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[regexp {^(clk|scan_en|test_mode)$} $port]} {
          continue
        }
        set group [regsub {\[\d+\]$} $port {}]
        set budget {}
        foreach {pattern minimum maximum} $budgets {
          if {[string match $pattern $group]} {
            set budget [list $minimum $maximum]
            break
          }
        }
        if {![llength $budget] || ![port_driven $pin]} {
          continue
        }
        lassign $budget minimum maximum
        set earliest [pin_data_arrival $pin min]
        set latest [pin_data_arrival $pin max]
        if {$earliest eq "" || $latest eq ""} {
          continue
        }
        set short [expr {$minimum + $margin - ($earliest - $fast_mean)}]
        set room [expr {$maximum - $margin - ($latest - $slow_mean)}]
        set setup [get_property $pin slack_max]
        if {$short <= 0} {
          continue
        }
        set count [expr {min(int($short / $fast_step) + 1, int($setup / $setup_keep), int($room / $slow_step))}]
        for {set index 0} {$index < $count} {incr index} {
          insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
            -buffer_name hold_pad -net_name hold_pad
          incr padded
        }
        puts [format "partition minimum: %s earliest %.1f ps, latest %.1f ps from the mean against %.0f and %.0f ps, %d buffers" \
          [get_full_name $pin] [expr {$earliest - $fast_mean}] [expr {$latest - $slow_mean}] $minimum $maximum [expr {max($count, 0)}]]
      }
    }
  }
  return $padded
}
