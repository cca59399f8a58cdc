# ============================================================================
# encoder.tcl : encoder outline, coefficient store and slot buffer
# ============================================================================

partition_outline
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Coefficient store
# ----------------------------------------------------------------------------

# The four macros share one write word and one read select, so they stand as
# two columns whose pins face a common channel in the middle of the south
# edge.  The transform writes into the channel from the west and the coder
# reads it from the east.
set store [macros_of fakeram7_64x256 {u_store}]
if {[llength $store] != 4} {
  error "encoder: expected four coefficient macros, found [llength $store]"
}
set macro_width   33.25
set macro_height  46.8
set store_channel 14.0
set store_gap     4.0
set channel_x0 [expr {($core_x0 + $core_x1 - $store_channel) / 2}]
foreach inst $store {
  regexp {g_sram\\?\[(\d)\\?\]} [$inst getName] -> index
  set row [expr {$index / 2}]
  set y [expr {$core_y0 + $row * ($macro_height + $store_gap)}]
  if {$index % 2 == 0} {
    place_fixed $inst [expr {$channel_x0 - $macro_width}] $y MY
  } else {
    place_fixed $inst [expr {$channel_x0 + $store_channel}] $y R0
  }
}

# ----------------------------------------------------------------------------
# Slot buffer
# ----------------------------------------------------------------------------

# The write port reads the slot buffer and drives the east pins, so the
# macro stands in the north-east corner with its pins facing east.  The strip
# to its east holds the write port registers.  Lower down the east side, at
# the corner of the coefficient store, it crowded the routes.
set slot [macros_of fakeram7_64x256 {u_packer}]
if {[llength $slot] != 1} {
  error "encoder: expected one slot buffer, found [llength $slot]"
}
set write_strip 21.6
place_fixed [lindex $slot 0] \
  [expr {$core_x1 - $write_strip - $macro_width}] [expr {$core_y1 - $macro_height}] MY
