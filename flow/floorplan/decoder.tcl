# ============================================================================
# decoder.tcl : decoder outline and staging memory
# ============================================================================

partition_outline
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Staging memory
# ----------------------------------------------------------------------------

# The slots arrive at the west edge and the lanes read them to the east, so
# the macro sits in the south-west corner with its pins facing east.  The
# strip to its west holds the return registers next to their pins.
set staging [macros_of fakeram7_64x256]
if {[llength $staging] != 1} {
  error "decoder: expected one staging macro, found [llength $staging]"
}

# The rails beside the macro end at its halo and are fed from the M5 straps
# on one side only.  With a 21.6 um strip, a clock buffer 2.4 um from the
# first strap east of the halo dropped 7.3 mV.  At 24.192 um the rails' west
# end lies just past a strap pair and their east start just before one.
set staging_strip 24.192
place_fixed [lindex $staging 0] \
  [expr {[microns [$core xMin]] + $staging_strip}] [microns [$core yMin]] MY
