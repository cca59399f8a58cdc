# ============================================================================
# block_clocks.tcl : clock branch of the partitions at the top
# ============================================================================

# The partitions' own trees are 200 to 300 ps deep, so their clock pins must
# be reached that much earlier than the top's registers.  The tree builder
# balances every sink of one net to a common latency, which put the
# partitions' registers 300 ps after the top's.  The partition pins are
# therefore taken off the top's clock net onto a branch of their own, and so
# is the clk_axi divider, whose own tree starts behind the toggle flop and
# the select.  Each branch starts from a root buffer at the clock port, and
# the branches that are early are then delayed until the registers of all
# three meet on average.  A partition named in cts_own_branches gets a root
# of its own, which the tree stage delays with the partitions' branch and
# the route stage leaves alone.

proc clock_port_net {} {
  return [[[ord::get_db_block] findBTerm clk] getNet]
}

proc new_root {name input_net master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Splits the clock port's loads onto root buffers: the partitions' clock
# pins, the divider's clock pins and all the rest.  Returns the new nets.
proc split_clock_roots {partitions divider_pins master_name} {
  set port_net [clock_port_net]
  set box [[[ord::get_db_block] findBTerm clk] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set loads [$port_net getITerms]
  set top_net     [new_root clk_top_root $port_net $master_name $x [expr {$y + 2.0}]]
  set block_net   [new_root clk_block_root $port_net $master_name $x [expr {$y + 4.0}]]
  set divider_net [new_root clk_divider_root $port_net $master_name $x [expr {$y + 6.0}]]
  set nets [list $top_net $block_net $divider_net]
  set offset 8.0
  foreach master [own_branches] {
    set own_net($master) [new_root [own_root $master] $port_net $master_name $x [expr {$y + $offset}]]
    lappend nets $own_net($master)
    set offset [expr {$offset + 2.0}]
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set target $top_net
    if {[info exists own_net($master)]} {
      set target $own_net($master)
    } elseif {[lsearch -exact $partitions $master] >= 0} {
      set target $block_net
    } elseif {[lsearch -exact $divider_pins [$inst getName]/[[$iterm getMTerm] getName]] >= 0} {
      set target $divider_net
    }
    $iterm disconnect
    $iterm connect $target
  }
  detailed_placement
  return [lmap net $nets {$net getName}]
}

# Partitions with a branch of their own, and the root buffer of each
proc own_branches {} {
  if {[info exists ::cts_own_branches]} {
    return $::cts_own_branches
  }
  return {}
}

proc own_root {master} {
  return clk_${master}_root
}

# Delay cells that an own branch takes beyond those of the partitions' branch
proc branch_shift {root_name} {
  if {[info exists ::cts_own_branch_shift]} {
    foreach {master shift} $::cts_own_branch_shift {
      if {$root_name eq [own_root $master]} {
        return $shift
      }
    }
  }
  return 0
}

# Middle of a partition's own latency, from its timing view's clock tree
# arcs at the first input slew
proc block_internal_latency {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "block_clocks: no $kind arc in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Middle of the early and late arrival at a pin, at one corner
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "block_clocks: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Latency of the top's registers, the mean as the port budgets take it
proc top_mean_latency {corner} {
  set found [::clock_arrival::sinks clk]
  return [::clock_arrival::mean [dict get $found $corner]]
}

# Mean arrival of each branch's registers at the slow corner.  A
# partition's registers are reached through its own tree, so its view's
# latency is added to the arrival at its clock pin.
proc branch_means {partitions {block_masters {}}} {
  global build_dir
  if {![llength $block_masters]} {
    set block_masters $partitions
  }
  set sum 0.0
  set count 0
  foreach master $block_masters {
    set internal [block_internal_latency $build_dir/$master/${master}_slow.lib]
    foreach inst [get_cells -filter "ref_name == $master"] {
      set arrival [pin_arrival [get_pins [get_full_name $inst]/clk] slow]
      set sum [expr {$sum + $arrival + $internal}]
      incr count
    }
  }
  set found [::clock_arrival::sinks clk_axi]
  return [dict create \
    top [top_mean_latency slow] \
    divider [::clock_arrival::mean [dict get $found slow]] \
    block [expr {$sum / $count}]]
}

# Instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Delay cells ahead of a branch's root buffer, the one next to the root first
proc branch_delays {root_name} {
  set inst [[ord::get_db_block] findInst $root_name]
  set delays {}
  while 1 {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![string match ${root_name}_delay_* [$driver getName]]} {
      return $delays
    }
    lappend delays $driver
    set inst $driver
  }
}

# Delay of a branch's chain, from the input of its first cell to the root
proc chain_delay {root_name} {
  set delays [branch_delays $root_name]
  if {![llength $delays]} {
    return 0.0
  }
  set first [[lindex $delays end] getName]
  return [expr {[pin_arrival [get_pins $root_name/A] slow] - [pin_arrival [get_pins $first/A] slow]}]
}

# Delays the start of a branch by a chain of buffers between the port and
# its root buffer.
proc delay_branch {root_name count master_name} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  set input [$root findITerm A]
  lassign [$root getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set name ${root_name}_delay_[incr ::block_clock_delays]
    set delay_net [new_root $name $net $master_name [microns $x] [microns $y]]
    $input disconnect
    $input connect $delay_net
  }
}

# Takes delay cells out of a branch's chain, next to the root first.
proc shorten_branch {root_name count} {
  set block [ord::get_db_block]
  set input [[$block findInst $root_name] findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set delay [net_driver $net]
    set upstream [[$delay findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $upstream
  }
}

# Brings the top's registers, the clk_axi registers and the partitions'
# registers to a common mean arrival.  Only the branches that are early are
# delayed: each branch's own latency, without its chain, is compared with
# that of the latest branch, and its chain is set to the count of delay
# cells that makes up the difference.  A chain that overshoots is
# shortened, so that no branch carries delay that the others then have to
# follow.
proc balance_branches {partitions master_name passes} {
  set roots {top clk_top_root divider clk_divider_root block clk_block_root}
  set step 20.0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set means [branch_means $partitions]
    set chain_total 0.0
    set chain_cells 0
    foreach {branch root} $roots {
      set count($branch) [llength [branch_delays $root]]
      set chain [chain_delay $root]
      set own($branch) [expr {[dict get $means $branch] - $chain}]
      set chain_total [expr {$chain_total + $chain}]
      incr chain_cells $count($branch)
    }
    if {$chain_cells > 0} {
      set step [expr {$chain_total / $chain_cells}]
    }
    set latest [tcl::mathfunc::max $own(top) $own(divider) $own(block)]
    set changed 0
    foreach {branch root} $roots {
      set want [expr {round(($latest - $own($branch)) / $step)}]
      puts [format "clock branches pass %d: %s mean %.1f ps, own %.1f ps, delay cells %d, wanted %d (%.1f ps each)" \
        $pass $branch [dict get $means $branch] $own($branch) $count($branch) $want $step]
      set followers [list $root]
      if {$branch eq "block"} {
        lappend followers {*}[lmap master [own_branches] {own_root $master}]
      }
      foreach follower $followers {
        set have [llength [branch_delays $follower]]
        set need [expr {max(0, $want + [branch_shift $follower])}]
        if {$need > $have} {
          delay_branch $follower [expr {$need - $have}] $master_name
          set changed 1
        } elseif {$need < $have} {
          shorten_branch $follower [expr {$have - $need}]
          set changed 1
        }
      }
    }
    if {!$changed} {
      return
    }
    detailed_placement
  }
  estimate_parasitics -placement
  set means [branch_means $partitions]
  puts [format "clock branches after %d passes: top %.1f ps, divider %.1f ps, block %.1f ps" \
    $passes [dict get $means top] [dict get $means divider] [dict get $means block]]
}

# Delays the leg of a clock select that bypasses a divider, pin leg_name,
# until its clock arrives with that of the divider's leg, pin source_name,
# at the slow corner.  The chain goes between the leaf net and the pin.
proc delay_bypass_leg {leg_name source_name master_name passes} {
  set block [ord::get_db_block]
  lassign [split $leg_name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "block_clocks: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$inst getLocation] x y
  set step 20.0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set lag [expr {[pin_arrival [get_pins $source_name] slow] - [pin_arrival [get_pins $leg_name] slow]}]
    puts [format "bypass leg pass %d: %.1f ps behind the divider's leg" $pass $lag]
    set count [expr {round($lag / $step)}]
    if {$count <= 0} {
      return $lag
    }
    if {[info exists last_lag] && $last_count > 0} {
      set measured [expr {($last_lag - $lag) / $last_count}]
      if {$measured > 1.0} {
        set step $measured
        set count [expr {round($lag / $step)}]
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      set name [string map {. _} $inst_name]_${pin_name}_delay_[incr ::block_clock_delays]
      set delay_net [new_root $name [$iterm getNet] $master_name [microns $x] [microns $y]]
      $iterm disconnect
      $iterm connect $delay_net
    }
    detailed_placement
    set last_lag $lag
    set last_count $count
  }
  estimate_parasitics -placement
  return [expr {[pin_arrival [get_pins $source_name] slow] - [pin_arrival [get_pins $leg_name] slow]}]
}

# Brings the partitions' branch back to the top's mean on global routes,
# ahead of hold repair.  On routed wires the top's registers came 15 to 19
# ps later against the partitions than the tree stage's estimate (run P41),
# which took that much from the budgets of the decoders' ports, and hold
# buffers on the decoders' outputs took more.  The branch gets or loses
# whole delay cells, and only once the difference is half a cell or more.
# The divider's branch is left alone, since the top's paths into the
# divider's toggle flop hold no room for a whole cell, and so are the
# partitions with a branch of their own.
proc balance_block_branch {partitions master_name} {
  set ::block_clock_delays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_delay_(\d+)$} [$inst getName] -> index]} {
      set ::block_clock_delays [expr {max($::block_clock_delays, $index)}]
    }
  }
  set shared {}
  foreach master $partitions {
    if {$master ni [own_branches]} {
      lappend shared $master
    }
  }
  set means [branch_means $partitions $shared]
  set cells 0
  set chain 0.0
  foreach root {clk_top_root clk_block_root} {
    incr cells [llength [branch_delays $root]]
    set chain [expr {$chain + [chain_delay $root]}]
  }
  if {$cells == 0} {
    error "block_clocks: no delay cell on the top's or the partitions' branch to measure a step by"
  }
  set step [expr {$chain / $cells}]
  set count [llength [branch_delays clk_block_root]]
  set want [expr {$count + round(([dict get $means top] - [dict get $means block]) / $step)}]
  set want [expr {max(0, $want)}]
  puts [format "partition branch on global routes: top %.1f ps, partitions %.1f ps, delay cells %d, wanted %d (%.1f ps each)" \
    [dict get $means top] [dict get $means block] $count $want $step]
  if {$want == $count} {
    return 0
  }
  global_route -start_incremental
  if {$want > $count} {
    delay_branch clk_block_root [expr {$want - $count}] $master_name
  } else {
    shorten_branch clk_block_root [expr {$count - $want}]
  }
  detailed_placement
  global_route -end_incremental
  return 1
}

# Placement blockages over the channels between macros that face each other
# across at most max_gap microns, each drawn on past the macros' ends by
# mouth microns.  Returns the new blockages.
proc block_macro_channels {max_gap mouth} {
  set block [ord::get_db_block]
  set gap [dbu $max_gap]
  set extend [dbu $mouth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blockages {}
  foreach first $boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $boxes {
      lassign $second bx0 by0 bx1 by1
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$bx0 > $ax1 && $bx0 - $ax1 <= $gap && $y1 > $y0} {
        lappend blockages [odb::dbBlockage_create $block $ax1 [expr {$y0 - $extend}] $bx0 [expr {$y1 + $extend}]]
      }
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      if {$by0 > $ay1 && $by0 - $ay1 <= $gap && $x1 > $x0} {
        lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $extend}] $ay1 [expr {$x1 + $extend}] $by0]
      }
    }
  }
  return $blockages
}

proc is_clock_cell {inst} {
  set output [$inst getFirstOutput]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}

# Clock cells whose outline meets one of the areas, each a list of x0 y0 x1
# y1 in database units
proc clock_cells_in {areas} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr count
        break
      }
    }
  }
  return $count
}

# No tree cell may lie in a blockage.  The tree's cells are legalized at once,
# with the blockages in place.  Only the other cells that stand in a blocked
# area are held, so that the legalizer keeps them where they are; every other
# cell may move aside, and a tree cell that the builder stacked on another is
# placed next to its spot rather than at the nearest free site of a row.
# The blockages are then removed, and the tree's cells are held themselves,
# since the legalization after setup repair would otherwise move them into
# the channels' end rows.  Reports the farthest move of a tree cell and
# returns the areas that were blocked.
proc legalize_clock_cells {blockages} {
  set areas {}
  foreach blockage $blockages {
    set box [$blockage getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set held {}
  set tree {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[is_clock_cell $inst]} {
      lappend tree [list $inst {*}[$inst getLocation]]
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        $inst setPlacementStatus FIRM
        lappend held $inst
        break
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set farthest 0
  set farthest_name ""
  foreach entry $tree {
    lassign $entry inst x y
    lassign [$inst getLocation] nx ny
    set move [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$move > $farthest} {
      set farthest $move
      set farthest_name [$inst getName]
    }
    $inst setPlacementStatus FIRM
  }
  puts [format "tree cells legalized: %d, %d other cells held in blocked areas, the farthest moved %.1f um (%s)" \
    [llength $tree] [llength $held] [microns $farthest] $farthest_name]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  return $areas
}
