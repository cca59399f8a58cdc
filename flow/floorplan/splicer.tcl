# ============================================================================
# splicer.tcl : top outline, partitions, band store and register block
# ============================================================================

# Partitions stand on a 0.96 um grid, a common multiple of the M4 to M9
# pitches, so that their pins and straps fall on the top's tracks.
set block_grid 0.96

proc grid_up {value} {
  global block_grid
  return [snap_up $value $block_grid]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

set encoder [macros_of encoder]
set decoders [macros_of decoder]
set payload [macros_of fakeram7_256x256]
set descriptors [macros_of fakeram7_128x64]
if {[llength $encoder] != 1 || [llength $decoders] != 4
    || [llength $payload] != 32 || [llength $descriptors] != 8} {
  error "splicer: expected 1 encoder, 4 decoders, 32 payload and 8 descriptor macros"
}
lassign [master_size $encoder] encoder_width encoder_height
lassign [master_size [lindex $decoders 0]] decoder_width decoder_height
lassign [master_size [lindex $payload 0]] payload_width payload_height
lassign [master_size [lindex $descriptors 0]] descriptor_width descriptor_height

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# Edge margin     die edge to core, on the grid
# Write side      encoder to the first pair: write port and bank write trunks
# Pair channel    pair registers and the macros' hold buffers
# Pair gap        back to back between pairs, halos only
# Spine           arbiters, request FIFOs, bank read and return registers
# Channel         least gap between stacked decoders
# East channel    rows between the decoders and the core's east edge, for
#                 the buffers of the egress ports, taken from the spine.
#                 Its width is a floor: the die is rounded up to the grid, and
#                 the decoder's 159.894 um width leaves the channel 4.266 um
# West channel    rows between the core's west edge and the encoder, for
#                 the buffers of the video ports, taken from the write side
#                 so that the die keeps the outline of the RTL freeze
set edge_margin     8.64
set west_channel    4.80
set write_side      26.88
set pair_channel    12.0
set pair_gap        4.32
set spine_width     56.16
set decoder_channel 4.8
set east_channel    4.26

set decoder_pitch [grid_up [expr {$decoder_height + $decoder_channel}]]
set stack_height  [expr {3 * $decoder_pitch + $decoder_height}]
set pair_pitch    [expr {2 * $payload_width + $pair_channel + $pair_gap}]
set store_width   [expr {4 * $pair_pitch + $descriptor_width}]

# The register block needs rows of its own above the store, at half density.
set register_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_reg_block.* [$inst getName]]} {
    lassign [master_size $inst] width height
    set register_area [expr {$register_area + $width * $height}]
  }
}
set register_height [grid_up [expr {max(21.6, 2.0 * $register_area / $store_width)}]]

set encoder_x  [expr {$edge_margin + $west_channel}]
set store_x0   [grid_up [expr {$encoder_x + $encoder_width + $write_side}]]
set store_x1   [expr {$store_x0 + $store_width}]
set decoder_x  [grid_up [expr {$store_x1 + $spine_width}]]
set die_width  [grid_up [expr {$decoder_x + $decoder_width + $east_channel + $edge_margin}]]
set stack_y0   $edge_margin
set die_height [grid_up [expr {$stack_y0 + $stack_height + $register_height + $edge_margin}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin \
                [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The encoder faces the west pins, centred on the die.
set encoder_y [grid_up [expr {($die_height - $encoder_height) / 2}]]
place_macro -macro_name [$encoder getName] -location [list $encoder_x $encoder_y] -exact
$encoder setPlacementStatus FIRM

# Decoders stack on the east edge, decoder 0 to the south.
foreach inst $decoders {
  regexp {decoder(\d)} [$inst getName] -> index
  set y [expr {$stack_y0 + $index * $decoder_pitch}]
  place_macro -macro_name [$inst getName] -location [list $decoder_x $y] -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Band store
# ----------------------------------------------------------------------------

# Bank k runs beside decoder k.  Each row holds four mirrored pairs whose pins
# face the pair channel, pair 0 to the west where the write data enters, and
# the descriptor macros at the east end facing the spine.
set row_offset [expr {($decoder_height - $payload_height) / 2}]
foreach inst $payload {
  regexp {bank(\d).*pair(\d).*macro_(a|b)} [$inst getName] -> bank pair side
  set x [expr {$store_x0 + $pair * $pair_pitch}]
  set y [expr {$stack_y0 + $bank * $decoder_pitch + $row_offset}]
  if {$side eq "a"} {
    place_fixed $inst $x $y MY
  } else {
    place_fixed $inst [expr {$x + $payload_width + $pair_channel}] $y R0
  }
}

set descriptor_x [expr {$store_x1 - $descriptor_width}]
foreach inst $descriptors {
  regexp {bank(\d).*macro_(a|b)} [$inst getName] -> bank side
  set centre [expr {$stack_y0 + $bank * $decoder_pitch + $decoder_height / 2}]
  if {$side eq "a"} {
    set y [expr {$centre - $descriptor_height - 1.08}]
  } else {
    set y [expr {$centre + 1.08}]
  }
  place_fixed $inst $descriptor_x $y MY
}

# ----------------------------------------------------------------------------
# Register block
# ----------------------------------------------------------------------------

# The register block is held above the store, under the register port pins,
# so that its clk_axi crossings stay local.
set register_y0 [expr {$stack_y0 + $stack_height + $pair_gap}]
set register_y1 [expr {$die_height - $edge_margin}]
set region [odb::dbRegion_create $block registers]
odb::dbBox_create $region [dbu $store_x0] [dbu $register_y0] [dbu $store_x1] [dbu $register_y1]
set group [odb::dbGroup_create $region registers]
foreach inst [$block getInsts] {
  if {[string match u_reg_block.* [$inst getName]]} {
    $group addInst $inst
  }
}

# Pin spans for the top's own ports
set pin_regions(registers) "$store_x0 $register_y0 $store_x1 $register_y1"
set pin_regions(encoder)   "$encoder_x 0 [expr {$encoder_x + $encoder_width}] 0"
set pin_regions(store)     "$store_x0 0 $store_x1 0"
set pin_regions(spine)     "$store_x1 0 $decoder_x 0"

puts [format "Floorplan: store %.1f x %.1f um at %.1f, decoder pitch %.2f um, register rows %.1f um" \
  $store_width $stack_height $store_x0 $decoder_pitch $register_height]
