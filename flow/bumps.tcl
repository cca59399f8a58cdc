# ============================================================================
# bumps.tcl : supply bump array of the top on M9
# ============================================================================

# The top is fed from bumps on a 36 um square pitch, VDD and VSS in a
# checkerboard, with the first bump centred at (18, 18) um.  Each pad is
# 16 um wide and stays 10 um inside the die.  The M8 and M9 straps lie at
# 4 um steps, VSS at 8k and VDD at 4 + 8k um, so that every pad covers two
# straps of its own net whichever way its column falls on the 8 um pitch.
# With one strap under each VDD pad, VDD dropped half as much again as VSS.
#
#   tclsh flow/bumps.tcl WIDTH HEIGHT   prints the sources for sign-off

set bump_pitch  36.0
set bump_first  18.0
set bump_pad    16.0
set bump_edge   10.0
set strap_step  4.0
set strap_width 2.0
set strap_reach 7.0

# Bumps that fit on a die, as {net x y}.
proc bump_array {die_width die_height} {
  global bump_pitch bump_first bump_pad bump_edge
  set x_last [expr {$die_width - $bump_edge - $bump_pad / 2}]
  set y_last [expr {$die_height - $bump_edge - $bump_pad / 2}]
  set bumps {}
  set column 0
  for {set x $bump_first} {$x <= $x_last} {set x [expr {$x + $bump_pitch}]} {
    set row 0
    for {set y $bump_first} {$y <= $y_last} {set y [expr {$y + $bump_pitch}]} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net $x $y]
      incr row
    }
    incr column
  }
  return $bumps
}

# Offsets from a pad's centre of the straps of its net that lie under it
proc pad_straps {net centre} {
  global strap_step strap_reach
  set pitch [expr {2 * $strap_step}]
  set phase [expr {$net eq "VSS" ? 0.0 : $strap_step}]
  set offsets {}
  set first [expr {ceil(($centre - $strap_reach - $phase) / $pitch)}]
  for {set strap [expr {$phase + $first * $pitch}]} {$strap <= $centre + $strap_reach} \
      {set strap [expr {$strap + $pitch}]} {
    lappend offsets [expr {$strap - $centre}]
  }
  return $offsets
}

# Feed points on the M9 straps under each pad, three along each strap.
proc bump_sources {die_width die_height} {
  set sources {}
  foreach bump [bump_array $die_width $die_height] {
    lassign $bump net x y
    foreach dx [pad_straps $net $x] {
      foreach dy {-6.0 0.0 6.0} {
        dict lappend sources $net [list M9 [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return $sources
}

if {[info exists argv0] && [file tail $argv0] eq "bumps.tcl"} {
  lassign $argv die_width die_height
  dict for {net points} [bump_sources $die_width $die_height] {
    set entries {}
    foreach point $points {
      lassign $point layer x y
      lappend entries [format {["%s", %.3f, %.3f]} $layer $x $y]
    }
    puts "sources.$net = \[[join $entries {, }]\]"
  }
}
