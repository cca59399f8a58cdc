# ============================================================================
# bumps.tcl : supply bump array of the top on M9
# ============================================================================

# The top is fed from bumps on a 36 um square pitch, VDD and VSS in a
# checkerboard, with the first bump centred at (18, 18) um.  Each pad is
# 16 um wide and stays 10 um inside the die.  The M9 straps lie at 6 um
# steps, VDD at 6 + 12k and VSS at 12k um, so every VDD pad sits on one VDD
# strap and every VSS pad between two VSS straps.
#
#   tclsh flow/bumps.tcl WIDTH HEIGHT   prints the sources for sign-off

set bump_pitch  36.0
set bump_first  18.0
set bump_pad    16.0
set bump_edge   10.0
set strap_step  6.0
set strap_width 1.6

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

# Feed points on the M9 straps under each pad, three along each strap.
proc bump_sources {die_width die_height} {
  global bump_pad strap_step
  set sources {}
  foreach bump [bump_array $die_width $die_height] {
    lassign $bump net x y
    set offsets [expr {$net eq "VDD" ? [list 0.0] : [list -$strap_step $strap_step]}]
    foreach dx $offsets {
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
