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
# Netlist model
# ----------------------------------------------------------------------------

# Truth table of each output of a kit cell, as a string of 0 and 1 indexed
# by the input values with the first input in the lowest bit
proc truth_tables {master} {
  global truth_tables
  set name [$master getName]
  if {[info exists truth_tables($name)]} {
    return $truth_tables($name)
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  set inputs {}
  set functions {}
  if {$lib_cell ne ""} {
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
      set direction [get_property $lib_pin direction]
      if {$direction eq "input"} {
        lappend inputs [get_full_name $lib_pin]
      } elseif {$direction eq "output" && [get_property $lib_pin function] ne ""} {
        lappend functions [get_full_name $lib_pin] [get_property $lib_pin function]
      }
    }
  }
  set tables {}
  foreach {pin function} $functions {
    set formula [string map {* " && " + " || "} [regsub -all {[A-Za-z_]\w*} $function {$value(&)}]]
    set table ""
    for {set index 0} {$index < (1 << [llength $inputs])} {incr index} {
      set bit 0
      foreach input $inputs {
        set value($input) [expr {($index >> $bit) & 1}]
        incr bit
      }
      append table [expr $formula]
    }
    lappend tables $pin $table
  }
  set truth_tables($name) [list $inputs $tables]
  return $truth_tables($name)
}

# An output is 0 or 1 only where every value of its unknown inputs gives
# the same, and X otherwise.
proc table_output {table inputs} {
  global value
  set index 0
  set unknown {}
  set bit 1
  foreach net $inputs {
    if {![info exists value($net)]} {
      lappend unknown $bit
    } elseif {$value($net)} {
      incr index $bit
    }
    set bit [expr {$bit << 1}]
  }
  set result [string index $table $index]
  for {set choice 1} {$choice < (1 << [llength $unknown])} {incr choice} {
    set other $index
    set position 0
    foreach bit $unknown {
      if {($choice >> $position) & 1} {
        incr other $bit
      }
      incr position
    }
    if {[string index $table $other] ne $result} {
      return X
    }
  }
  return $result
}

proc net_id {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getId]}]
}

# Gates, the gates that read each net, and the flops
set gate_count 0
set flop_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isSequential]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      dict set pins [[$iterm getMTerm] getName] [net_id $iterm]
    }
    lappend flop_cells [list $inst $pins]
    continue
  }
  lassign [truth_tables $master] input_pins tables
  if {![llength $tables]} {
    continue
  }
  set inputs [lmap pin $input_pins {net_id [$inst findITerm $pin]}]
  set outputs {}
  foreach {pin table} $tables {
    set net [net_id [$inst findITerm $pin]]
    if {$net ne ""} {
      lappend outputs $net $table
    }
  }
  set gate_inputs($gate_count) $inputs
  set gate_outputs($gate_count) $outputs
  foreach net [lsort -unique $inputs] {
    if {$net ne ""} {
      lappend readers($net) $gate_count
    }
  }
  incr gate_count
}

# Values only go from X to known in this run, so a gate is evaluated again
# only when one of its inputs becomes known.
proc settle {assignments} {
  global value readers gate_inputs gate_outputs
  set queue {}
  foreach {net bit} $assignments {
    if {$net ne "" && ![info exists value($net)]} {
      set value($net) $bit
      lappend queue $net
    }
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set net [lindex $queue $head]
    if {![info exists readers($net)]} {
      continue
    }
    foreach gate $readers($net) {
      foreach {output table} $gate_outputs($gate) {
        if {![info exists value($output)]} {
          set bit [table_output $table $gate_inputs($gate)]
          if {$bit ne "X"} {
            set value($output) $bit
            lappend queue $output
          }
        }
      }
    }
  }
}

# Buffers and inverters
proc is_repeater {master} {
  global repeaters
  set name [$master getName]
  if {![info exists repeaters($name)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    set repeaters($name) [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
  }
  return $repeaters($name)
}

# Port net behind buffers and inverters
proc port_behind {net_id} {
  global block
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [odb::dbNet_getNet $block $net_id]
    if {[llength [$net getBTerms]]} {
      return $net_id
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net_id ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net_id [[$input getNet] getId]
      }
    }
    if {$net_id eq ""} {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flops that reset clears
# ----------------------------------------------------------------------------

# Reset reaches the scan flops through logic at their D pins, so the flops
# that it clears are found by a four-state run of this netlist from all X,
# with the reset_hold inputs held for the 16 cycles of the specification's
# shortest reset.  A flop known at the end is cleared.  Unlike a search of
# the D cone for the reset net, this proves that the logic forces a value.
set held {}
foreach {name bit} $reset_hold {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name to hold in reset"
  }
  lappend held [[$bterm getNet] getId] $bit
}

# Held inputs and tie cells
set constants {}
for {set gate 0} {$gate < $gate_count} {incr gate} {
  if {![llength $gate_inputs($gate)]} {
    foreach {output table} $gate_outputs($gate) {
      lappend constants $output $table
    }
  }
}
settle [concat $held $constants]

# A flop whose clock passes more than buffers and inverters (clk_axi behind
# the divider) is taken as never clocked, so it stays unknown.
set clocked {}
foreach flop $flop_cells {
  lassign $flop inst pins
  set clock [expr {[dict exists $pins CLK] ? [dict get $pins CLK] : ""}]
  if {$clock ne "" && [dict exists $pins QN] && [dict get $pins QN] ne "" && [port_behind $clock] ne ""} {
    lappend clocked $flop
  }
}

# Reset cycles
for {set cycle 1} {$cycle <= 16} {incr cycle} {
  set next {}
  foreach flop $clocked {
    lassign $flop inst pins
    set output [dict get $pins QN]
    if {[info exists value($output)]} {
      continue
    }
    set data [dict get $pins D]
    if {[dict exists $pins RESETN] && [info exists value([dict get $pins RESETN])] && !$value([dict get $pins RESETN])} {
      lappend next $output 1
    } elseif {[dict exists $pins SETN] && [info exists value([dict get $pins SETN])] && !$value([dict get $pins SETN])} {
      lappend next $output 0
    } elseif {[dict exists $pins SE] && !([info exists value([dict get $pins SE])] && !$value([dict get $pins SE]))} {
      continue
    } elseif {$data ne "" && [info exists value($data)]} {
      lappend next $output [expr {!$value($data)}]
    }
  }
  if {![llength $next]} {
    break
  }
  settle $next
}

array set cleared {}
foreach flop $clocked {
  lassign $flop inst pins
  if {[info exists value([dict get $pins QN])]} {
    set cleared([$inst getName]) 1
  }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A flop whose D pin sees, through logic alone, a flop kept out of the chains
# (a reset synchronizer or the clock divider) or an input at such a flop's
# reset pins is a synchronizer's first stage.  It may feed its next stage
# only, so it neither starts nor ends a chain.
set sources {}
foreach flop $flop_cells {
  lassign $flop inst pins
  if {[string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict for {pin net} $pins {
    if {$net eq ""} {
      continue
    }
    if {$pin eq "QN" || $pin eq "Q"} {
      lappend sources $net
    } elseif {$pin ne "CLK" && $pin ne "D" && [port_behind $net] ne ""} {
      lappend sources [port_behind $net]
    }
  }
}

# Forward through the gates
set reached {}
set queue [lsort -unique $sources]
for {set head 0} {$head < [llength $queue]} {incr head} {
  set net [lindex $queue $head]
  if {[dict exists $reached $net]} {
    continue
  }
  dict set reached $net 1
  if {[info exists readers($net)]} {
    foreach gate $readers($net) {
      foreach {output table} $gate_outputs($gate) {
        lappend queue $output
      }
    }
  }
}

array set first_stages {}
foreach flop $flop_cells {
  lassign $flop inst pins
  if {[dict exists $pins D] && [dict exists $reached [dict get $pins D]]} {
    set first_stages([$inst getName]) 1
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
# above a macro.  A chain ends in the nearest flop that reset clears, so that
# scan_out is known from reset in the functional mode.  The ends are taken
# first, since they have the fewer flops to choose from.  No synchronizer's
# first stage starts or ends a chain.
foreach direction {out in} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set nearest -1
    set nearest_distance Inf
    set index -1
    foreach flop $flops {
      lassign $flop inst along depth
      incr index
      set name [$inst getName]
      if {[info exists first_stages($name)] || ($direction eq "out" && ![info exists cleared($name)])} {
        continue
      }
      set distance [expr {abs($along - $pin_along($direction,$chain)) + $depth}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    if {$nearest < 0} {
      error "scan: no flop left to take scan_${direction}\[$chain\]"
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
puts [format "Scan: reset clears %d of %d clocked flip-flops after %d cycles, %d synchronizer first stages" \
  [array size cleared] [llength $clocked] [expr {$cycle - 1}] [array size first_stages]]
