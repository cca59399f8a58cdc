# ============================================================================
# eco.tcl : threshold swaps for the last setup misses
# ============================================================================

# Faster threshold of a cell, or nothing past SLVT
proc faster_master {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

proc endpoint_slack {pin min_max} {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay $min_max] 0] slack]
}

# Combinational cells of a late path, those nearest the endpoint first
proc path_cells {path} {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend cells $cell
    }
  }
  return $cells
}

# Swaps cells of each path that misses the aim, one per path and round, to a
# faster threshold.  A swap is taken back unless it raises the path's slack
# and keeps the worst hold slack at the margin, or where it already was.
# The outline and pins of a cell are the same at every threshold, so the
# routed wires and their parasitics stand.  Returns the number of swaps.
proc swap_threshold_for_setup {aim hold_margin rounds} {
  set hold_floor [expr {min([sta::worst_slack_cmd min] * 1e12, $hold_margin)}]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $aim -group_path_count 200 -endpoint_path_count 1]
    set progress 0
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set before [endpoint_slack $endpoint max]
      if {$before >= $aim} {
        continue
      }
      foreach cell [path_cells $path] {
        set old [get_property $cell ref_name]
        set new [faster_master $old]
        if {$new eq ""} {
          continue
        }
        replace_cell $cell $new
        if {[endpoint_slack $endpoint max] > $before && [sta::worst_slack_cmd min] * 1e12 >= $hold_floor} {
          incr swapped
          set progress 1
          break
        }
        replace_cell $cell $old
      }
    }
    if {!$progress} {
      break
    }
  }
  return $swapped
}
