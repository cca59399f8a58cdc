# ============================================================================
# scan_swap.tcl : scan flip-flops in place of the plain ones
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# The kit has no scan flip-flop with an asynchronous reset, so the reset
# synchronizers keep their plain flip-flops and stay out of the chains, as
# do the flip-flops that the settings name.
set scan_enable [[$block findBTerm scan_en] getNet]
if {![info exists scan_exclude]} {
  set scan_exclude {}
}
set swapped   0
set left_out  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]
      || ![dict exists $scan_twins $base] || [lsearch -exact $scan_exclude [$inst getName]] >= 0} {
    lappend left_out [$inst getName]
    continue
  }

  # The twin has two more pins, so the instance is made anew with the same
  # name, nets and placement group.
  set twin [$db findMaster [dict get $scan_twins $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flip-flops swapped, [llength $left_out] left as they are"
foreach name $left_out {
  puts "  kept: $name ([[[$block findInst $name] getMaster] getName])"
}

save_stage scan
