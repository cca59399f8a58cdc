# ============================================================================
# place.tcl : taps, placement, scan chains and repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage power

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# ----------------------------------------------------------------------------
# Placement groups
# ----------------------------------------------------------------------------

# Repair adds each new buffer to the group of the cell that drives it, and
# the legalizer then pulls the buffer into that group's region, far from its
# loads.  Only the cells that the floorplan put into a group stay there.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    set grouped([$inst getName]) 1
  }
}

proc release_added_cells {} {
  global block grouped
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      if {![info exists grouped([$inst getName])]} {
        $group removeInst $inst
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The registers of a partition's ports are fixed beside their pins before
# placement, so that the rest of the logic is placed around them.
if {$pin_registers} {
  source $flow_dir/port_registers.tcl
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven {*}[run_hook placement_options] -density $place_density

# The placer's own timing buffers are dropped before repair.  At the top it
# had added 62,000 of them, and repair built on them chains of weak buffers
# that ran up and down the spine.
remove_buffers

# ----------------------------------------------------------------------------
# Registers placed beside another
# ----------------------------------------------------------------------------

# A register whose data comes from a register on an earlier clock branch
# needs hold delay on that path, and the delay is shared by every other
# input of the same logic.  Placed beside the early register, such a
# register keeps the wire of that logic short, and the placer's pull to its
# other loads is left to repair.  Each pair names the register and the one
# it goes beside.
if {[info exists place_beside]} {
  foreach {name anchor_name} $place_beside {
    set inst [$block findInst $name]
    set anchor [$block findInst $anchor_name]
    if {$inst eq "NULL" || $anchor eq "NULL"} {
      error "place: no instance $name or $anchor_name to place beside it"
    }
    lassign [$anchor getLocation] x y
    $inst setLocation $x [expr {$y + [[$anchor getMaster] getHeight]}]
    puts "placed $name beside $anchor_name"
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched on the global placement, after the buffers have
# gone, so that their output buffers stay.
source $flow_dir/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Inputs that are exempt from a register at the pin still get a buffer at
# the pin, which repair keeps.
if {[info exists buffered_ports]} {
  foreach name $buffered_ports {
    set port_net [[$block findBTerm $name] getNet]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port_net getName] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
  }
}

# Where no register stands at the pins, each port that still meets logic
# directly (an input whose load, or an output whose driver, is not a
# buffer) gets a buffer of its own at the pin, since every switching port
# needs a buffer between it and the logic.  Clock ports have their root
# buffers already.
proc is_buffer_master {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# The point of the core nearest a port's pin
proc pin_place {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
  return [list $x $y]
}

proc port_meets_logic {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    # A partition's pin counts as logic.  vout_ready runs straight from its
    # port to the decoders' pins and was left without a buffer.
    if {[$master isBlock]} {
      if {$input != [$iterm isOutputSignal]} {
        return 1
      }
      continue
    }
    # An output driven by a tie cell never switches.
    if {!$input && [$iterm isOutputSignal] && [regexp {^TIE} [$master getName]]} {
      return 0
    }
    # An input's loads, or an output's driver
    if {$input != [$iterm isOutputSignal] && ![is_buffer_master $master]} {
      return 1
    }
  }
  return 0
}

if {[info exists buffer_logic_ports] && $buffer_logic_ports} {
  if {![info exists port_buffer_cell]} {
    set port_buffer_cell BUFx4_ASAP7_75t_R
  }
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    if {![port_meets_logic $bterm]} {
      continue
    }
    set safe [regsub -all {[\[\]]} $name _]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] \
      -buffer_name ${safe}port_buffer -net_name ${safe}port_net]
    # Repair would otherwise take the buffer out again where the port's
    # net looks short enough without it: it removed 73 of 196.  Since it
    # can then neither size nor move the buffer, the buffer goes to the
    # core's edge beside its pin, and the next legalization puts it on a
    # site there.
    set_dont_touch $buffer
    set buffer_inst [$block findInst [get_full_name $buffer]]
    lassign [pin_place $bterm] x y
    $buffer_inst setLocation $x $y
    $buffer_inst setPlacementStatus PLACED
    incr port_buffers
  }
  puts "port buffers: $port_buffers"
}

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

# Repair sizes no fixed cell, so the port registers are freed until the last
# legalization, which moves them by a few sites at most.
if {$pin_registers} {
  set_port_cells_status PLACED
}

# Long top wires get repeaters, since the routed wires ran longer than the
# estimate and left slew misses on static nets at sign-off.
set repair_options {}
if {[info exists max_wire_length]} {
  lappend repair_options -max_wire_length $max_wire_length
}
estimate_parasitics -placement
repair_design {*}$repair_options
release_added_cells
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
release_added_cells
detailed_placement
if {$pin_registers} {
  set_port_cells_status FIRM
}
improve_placement
check_placement

save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $level_dir/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report_dir/place_setup.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 10 \
  -fields {slew cap fanout} > $report_dir/place_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 10 \
  -fields {slew cap fanout} > $report_dir/place_outputs.rpt
report_cell_usage -verbose > $report_dir/place_cells.rpt
if {$pin_registers} {
  report_port_cells
}
run_hook place_reports $report_dir

# Congestion as the router will find it
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
