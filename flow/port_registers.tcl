# ============================================================================
# port_registers.tcl : port registers fixed beside their pins
# ============================================================================

set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]}]
}

proc is_exempt {port} {
  global pin_register_exempt
  foreach pattern $pin_register_exempt {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc pins_of {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Cells between a port and its registers, the pin side first: each register
# whose D the input drives, or that drives the output, with at most one cell
# between them.  That cell is a buffer or an inverter, or on some inputs the
# gate of a synchronous reset.
proc cells_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend cells $inst
        }
        continue
      }
      foreach output [pins_of $inst OUTPUT] {
        foreach load [[$output getNet] getITerms] {
          if {[is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
            lappend cells $inst [$load getInst]
          }
        }
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        lappend cells $inst
        continue
      }
      foreach input [pins_of $inst INPUT] {
        foreach driver [[$input getNet] getITerms] {
          if {[$driver isOutputSignal] && [is_register [$driver getInst]]} {
            lappend cells $inst [$driver getInst]
          }
        }
      }
    }
  }
  return [lsort -unique -command {apply {{a b} {expr {[$a getId] - [$b getId]}}}} $cells]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core_y0 [$core yMin]

# Spans of each row, by row index, with the taps already taken out
array set free {}
array set row_orient {}
set last_row 0
foreach row $rows {
  lassign [$row getOrigin] x y
  set index [expr {($y - $core_y0) / $row_height}]
  lappend free($index) [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
  set row_orient($index) [$row getOrient]
  set last_row [expr {max($last_row, $index)}]
}

proc take_span {index x0 x1} {
  global free
  set spans {}
  foreach span $free($index) {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} {
      lappend spans $span
      continue
    }
    if {$a < $x0} {
      lappend spans [list $a $x0]
    }
    if {$b > $x1} {
      lappend spans [list $x1 $b]
    }
  }
  set free($index) $spans
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    set index [expr {($y - $core_y0) / $row_height}]
    if {[info exists free($index)]} {
      take_span $index [$box xMin] [$box xMax]
    }
  }
}

# Nearest free place of a cell to a point, by the sum of the distances along
# both axes.  Rows are searched outward from the point until they lie
# farther away than the best place found.
proc nearest_place {width x y} {
  global free row_height core_y0 site_width last_row
  set best {}
  set best_cost Inf
  set centre [expr {($y - $core_y0) / $row_height}]
  for {set step 0} {($step - 1) * $row_height <= $best_cost} {incr step} {
    if {$centre - $step < 0 && $centre + $step > $last_row} {
      break
    }
    foreach index [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      if {![info exists free($index)]} {
        continue
      }
      set row_y [expr {$core_y0 + $index * $row_height}]
      set dy [expr {abs($row_y + $row_height / 2 - $y)}]
      foreach span $free($index) {
        lassign $span a b
        if {$b - $a < $width} {
          continue
        }
        set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
        set left [expr {$a + (($left - $a) / $site_width) * $site_width}]
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $left]
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A port's buffer or gate is placed before its registers, so that it takes
# the place next to the pin.
set without {}
set gated {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [is_exempt $name]} {
    continue
  }
  set cells [cells_of_port $bterm]
  if {![llength $cells]} {
    lappend without $name
    continue
  }
  foreach inst $cells {
    if {![is_register $inst] && ![is_repeater $inst]} {
      lappend gated $name
      break
    }
  }

  set pin [$bterm getBBox]
  set pin_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  set ordered {}
  foreach inst $cells {
    if {![is_register $inst]} {
      lappend ordered $inst
    }
  }
  foreach inst $cells {
    if {[is_register $inst]} {
      lappend ordered $inst
    }
  }
  foreach inst $ordered {
    if {[$inst isFixed]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set place [nearest_place $width $pin_x $pin_y]
    if {![llength $place]} {
      error "port registers: no free site near $name for [$inst getName]"
    }
    lassign $place index x
    set y [expr {$core_y0 + $index * $row_height}]
    take_span $index $x [expr {$x + $width}]
    $inst setOrient $row_orient($index)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set port_pin([$inst getName]) [list $pin_x $pin_y]
  }
}

# Repair may remove or rebuild a port cell, so cells are looked up by name.
proc port_cells {} {
  global block port_pin
  set cells {}
  foreach name [array names port_pin] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc set_port_cells_status {status} {
  foreach inst [port_cells] {
    $inst setPlacementStatus $status
  }
}

proc report_port_cells {} {
  global port_pin row_height
  set farthest 0
  set farthest_name ""
  set cells [port_cells]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lassign $port_pin([$inst getName]) pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$inst getName]
    }
  }
  puts [format "Port registers: %d cells beside their pins, the farthest %.1f um away (%s)" \
    [llength $cells] [microns $farthest] $farthest_name]
}

report_port_cells
if {[llength $gated]} {
  puts "Port registers: [llength $gated] ports reach their registers through a gate: [lrange $gated 0 19]"
}
if {[llength $without]} {
  puts "Port registers: [llength $without] ports have no register at the pin: [lrange $without 0 19]"
}
