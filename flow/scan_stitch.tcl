# ============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
if {$chain_length > $scan_chain_max} {
  error "scan: $flop_count flip-flops need chains of $chain_length, over $scan_chain_max"
}

# Each chain takes a band of the die by height and snakes along it in strips
# eight rows high, so that neighbours in a chain stand close together.
set strip [dbu 2.16]
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set row [expr {$y / $strip}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $flop 0]
  }
  lappend chains $ordered
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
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

set scan_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set report [open $level_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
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

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength [lindex $chains $chain]]"
  foreach inst [lindex $chains $chain] {
    puts $report "  [$inst getName]"
  }
}
close $report

puts "Scan: $flop_count flip-flops in $scan_chains chains of at most $chain_length"
