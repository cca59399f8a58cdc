# ============================================================================
# clock_slew.tcl : worst slews at the clock pins, typical corner
# ============================================================================
# Reads the final stage at the typical corner with the router's own
# extraction (final.spef) and lists the clock pins of registers and macros
# with the slowest transitions, worst first, with the driver of each pin's
# net and its distance to the pin.  This is the layout's own look at the
# clock slew limit ahead of the sign-off run, whose extraction differs; it
# judges nothing.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/tree.tcl
source $flow_dir/settings/${level}_tree.tcl
open_tree_stage final [list typical]
read_spef $level_dir/final.spef

set count [expr {[info exists ::env(CLOCK_SLEW_COUNT)] ? $::env(CLOCK_SLEW_COUNT) : 40}]
set report_file $level_dir/reports/clock_slew_typical.rpt

set rows {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "no slew at [get_full_name $pin]"
  }
  lappend rows [list $slew $pin]
}
if {![llength $rows]} {
  error "no clock pins found"
}
set rows [lsort -real -decreasing -index 0 $rows]

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

set out [open $report_file w]
puts $out [format "# clock pins at the typical corner, %d pins, worst %d" [llength $rows] $count]
puts $out [format "# %-9s %-60s %-32s %s" "slew_ps" "pin" "driver" "distance_um"]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row slew pin
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set distance ""
  if {$driver ne ""} {
    lassign [pin_location $pin] px py
    lassign [pin_location $driver] dx dy
    set distance [format "%.1f" [expr {abs($px - $dx) + abs($py - $dy)}]]
    set driver [get_full_name $driver]
  }
  puts $out [format "  %-9.1f %-60s %-32s %s" [expr {$slew * 1.0}] [get_full_name $pin] $driver $distance]
}
close $out
puts [format "clock pins at the typical corner: %d, worst slew %.1f ps at %s" \
  [llength $rows] [lindex $rows 0 0] [get_full_name [lindex $rows 0 1]]]
puts "report: $report_file"
