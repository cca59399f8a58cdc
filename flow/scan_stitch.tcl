# ============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan edge
# ----------------------------------------------------------------------------

# Places are taken in the frame of the die edge that holds the scan pins,
# as a distance along that edge and a depth into the die.
set die [$block getDieArea]

proc edge_frame {edge x y} {
  global die
  switch $edge {
    west    { return [list $y [expr {$x - [$die xMin]}]] }
    east    { return [list $y [expr {[$die xMax] - $x}]] }
    south   { return [list $x [expr {$y - [$die yMin]}]] }
    default { return [list $x [expr {[$die yMax] - $y}]] }
  }
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [pin_centre [$block findBTerm "scan_in\[0\]"]] x y
set depths [list \
  west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
  south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
set scan_edge [lindex [lsort -stride 2 -index 1 -integer $depths] 0]

foreach direction {in out} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port scan_${direction}\[$chain\]"
    }
    lassign [edge_frame $scan_edge {*}[pin_centre $bterm]] along depth
    if {$depth > [dbu 1.0]} {
      error "scan: scan_${direction}\[$chain\] is not on the $scan_edge edge"
    }
    set pin_along($direction,$chain) $along
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst {*}[edge_frame $scan_edge $x $y]]
  }
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
if {$chain_length > $scan_chain_max} {
  error "scan: $flop_count flip-flops need chains of $chain_length, over $scan_chain_max"
}

# Flops in the order of a snake through one half of a strip, in bands of
# depth eight rows deep, outward or back toward the edge.
set band [dbu 2.16]
proc snake {flops outward} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst along depth
    set row [expr {$depth / $band}]
    lappend keyed [list $inst [expr {$outward ? $row : -$row}] [expr {$row % 2 ? -$along : $along}]]
  }
  return [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]
}

# The flop nearest each scan pin starts or ends that chain, so that the
# port paths stay short where a strip starts far from the edge, as it does
# above a macro.
foreach direction {in out} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set nearest 0
    set nearest_distance Inf
    set index 0
    foreach flop $flops {
      lassign $flop inst along depth
      set distance [expr {abs($along - $pin_along($direction,$chain)) + $depth}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set chain_end($direction,$chain) [lindex $flops $nearest 0]
    set flops [lreplace $flops $nearest $nearest]
  }
}

# The other flops fill strips across the scan edge, each with an equal share,
# which go to the chains in the order of their scan_in pins along the edge.
# A chain runs out through the half of its strip on the scan_in side and back
# through the other half, so that both ends of the strip lie at the edge.
set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend pins [list $chain $pin_along(in,$chain)]
}
set chain_of_strip [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]

set flops [lsort -integer -index 1 $flops]
set strip_length [expr {$chain_length - 2}]
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set chain [lindex $chain_of_strip $strip]
  set members [lrange $flops [expr {$strip * $strip_length}] [expr {($strip + 1) * $strip_length - 1}]]
  set half [expr {[llength $members] / 2}]
  set low  [lrange $members 0 [expr {$half - 1}]]
  set high [lrange $members $half end]
  if {$pin_along(in,$chain) <= $pin_along(out,$chain)} {
    set path [concat [snake $low 1] [snake $high 0]]
  } else {
    set path [concat [snake $high 1] [snake $low 0]]
  }
  set chain_flops($chain) [concat [list $chain_end(in,$chain)] $path [list $chain_end(out,$chain)]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Buffer removal can leave the scan outputs on one tie net that keeps the
# first port's name, and may still tie data pins low.  That net is renamed,
# to a name with no port's in it, before the port gets a net of its own.
# Left as it was, the written netlist showed the tie net under the port's
# name, and checks that cut the scan outputs cut the tied pins too.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    set held [$block findNet $name]
    if {$held ne "NULL"} {
      $held rename "held_tie_[incr ::held_ties]"
    }
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$output getNet]
}

# The netlist ties the scan outputs low.  Those ties and their buffers go, and
# a buffer from the last flip-flop of each chain drives the port instead.
proc drop_unloaded_drivers {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# The output buffer starts at its pin and is legalized with the other cells.
set core [$block getCoreArea]
set scan_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set report [open $level_dir/scan_chains.txt w]
set farthest_end 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $chain_flops($chain) {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    drop_unloaded_drivers $old_net
  }
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [port_net "scan_out\[$chain\]"]
  lassign [pin_centre $out_port] x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$scan_buffer getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$scan_buffer getHeight])}]
  $buffer setPlacementStatus PLACED

  lassign [pin_centre $in_port] in_x in_y
  lassign [[lindex $chain_flops($chain) 0] getLocation] head_x head_y
  lassign [[lindex $chain_flops($chain) end] getLocation] tail_x tail_y
  set head [microns [expr {abs($head_x - $in_x) + abs($head_y - $in_y)}]]
  set tail [microns [expr {abs($tail_x - $x) + abs($tail_y - $y)}]]
  set farthest_end [expr {max($farthest_end, $head, $tail)}]
  puts $report [format "chain %d scan_in\[%d\] scan_out\[%d\] %d flops, head %.1f um from scan_in, tail %.1f um from scan_out" \
    $chain $chain $chain [llength $chain_flops($chain)] $head $tail]
  foreach inst $chain_flops($chain) {
    puts $report "  [$inst getName]"
  }
}
close $report

puts [format "Scan: %d flip-flops in %d chains of at most %d, chain ends at most %.1f um from their pins" \
  $flop_count $scan_chains $chain_length $farthest_end]
