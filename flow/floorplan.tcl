# ============================================================================
# floorplan.tcl : outline, macros, pins and row keep-outs
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage synth

set block [ord::get_db_block]
set site_width  0.054
set row_height  0.270

# Cell area as placed after the scan swap, and macro area, in square microns.
proc netlist_area {} {
  global block scan_twins
  set db [ord::get_db]
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]
        && [dict exists $scan_twins $base]} {
      set master [$db findMaster [dict get $scan_twins $base]$suffix]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Rectangular partition at the level's utilization and aspect ratio.
proc partition_outline {} {
  global core_utilization core_aspect core_margin site_width row_height core_limit
  lassign [netlist_area] cell_area macro_area
  set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width  [snap_up [expr {sqrt($core_area / $core_aspect)}] $site_width]
  set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
  set sites [expr {round($core_width / $site_width)}]
  set rows  [expr {round($core_height / $row_height)}]

  # The outline of the RTL freeze bounds the core, since a netlist synthesized
  # again for new budgets may come out a little larger.
  if {[info exists core_limit]} {
    lassign $core_limit max_sites max_rows
    set sites [expr {min($sites, $max_sites)}]
    set rows  [expr {min($rows, $max_rows)}]
    set core_width  [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]
  }
  initialize_floorplan -site asap7sc7p5t -core_space $core_margin -rows $rows -sites $sites
  puts [format "Floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# Block instances of one master whose names match a pattern, in name order.
proc macros_of {master_name {pattern .*}} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Fixed macro with its lower-left corner on the row and site grid of the core.
proc place_fixed {inst x y orientation} {
  global block site_width row_height platform
  if {[llength [[ord::get_db_block] getTrackGrids]] == 0} {
    source $platform/openRoad/make_tracks.tcl
  }
  set core [$block getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x [expr {$x0 + [snap_down [expr {$x - $x0}] $site_width]}]
  set y [expr {$y0 + [snap_down [expr {$y - $y0}] $row_height]}]
  # Without -exact the macro is moved onto the routing tracks, so that the
  # router finds a way into each of its pins.
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------

source $flow_dir/floorplan/$level.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set die  [$block getDieArea]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A port wired to one partition pin and nothing else is written with that
# pin, so that the pin order can place it across from the partition.
set plan [open $level_dir/pin_plan.txt w]
puts $plan [format "die %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
foreach bterm [$block getBTerms] {
  set link {}
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {[lsearch -exact $partitions [[$inst getMaster] getName]] >= 0} {
      set link " [$inst getName] [[$iterm getMTerm] getName]"
    }
  }
  puts $plan "port [$bterm getName]$link"
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $partitions [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getOrigin] x y
    puts $plan [format "block %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns $y]]
  }
}
foreach {name box} [array get pin_regions] {
  puts $plan "region $name $box"
}
close $plan

# A partition's straps shut the pins of their layer in, so such pins take
# the other layer on the west and east edges and step aside on the others.
set straps {}
set vertical_straps {}
if {$power_grid eq "partition"} {
  foreach {layer width spacing pitch offset} $power_straps {
    if {[lsearch $pin_layers_horizontal $layer] >= 0} {
      set straps [list $layer $width $spacing $pitch [expr {[microns [$core yMin]] + $offset}]]
    }
    if {[lsearch $pin_layers_vertical $layer] >= 0} {
      set vertical_straps [list $layer $width $spacing $pitch [expr {[microns [$core xMin]] + $offset}]]
    }
  }
}
exec $::env(PYTHON) $flow_dir/pins.py $level $level_dir/pin_plan.txt --lef-dir $build_dir \
  --horizontal-layers $pin_layers_horizontal --vertical-layers $pin_layers_vertical \
  --straps $straps --vertical-straps $vertical_straps > $level_dir/pins.tcl
source $level_dir/pins.tcl

# ----------------------------------------------------------------------------
# Row keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
